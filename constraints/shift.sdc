# giant_pip scan shift mode

# Clocks
# The tester drives clk and reg_clk from one 100 MHz clock phase while shifting,
# so we time them together here. No chain mixes the two clocks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Shift: scan_mode = 1 and scan_en = 1 select the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Scan chains
set_input_delay {*}$clk_outside -max 5000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_clk_outside -max 5000 $reg_clk_scan_input
set_input_delay {*}$reg_clk_outside -min 0 $reg_clk_scan_input
set_output_delay {*}$reg_clk_outside -max 5000 $reg_clk_scan_output
set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_scan_output
