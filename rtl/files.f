rtl/pip_sync.v
rtl/pip_clock_gate.v
rtl/pip_sram_key.v
rtl/pip_sram_page.v
rtl/pip_token_fifo.v
rtl/pip_term_eval.v
rtl/pip_lane.v
rtl/pip_merge_node.v
rtl/pip_skip_writer.v
rtl/pip_reg_port.v
rtl/pip_counter.v
rtl/pip_config.v
rtl/pip_loader.v
rtl/giant_pip.v
