# giant_pip constraints shared by every mode; times in ps, loads in fF

proc must_match {what objects} {
  if {[llength $objects] == 0} {
    error "common.sdc: no match for $what"
  }
  return $objects
}

proc registers {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return [must_match "registers $patterns" $found]
}

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Board drivers and loads
# The block's timing model is written without the input drivers (handoff sets
# ::timing_model), since write_timing_model counts the clock port's driver into
# every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays get twice the margin.
foreach master {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [must_match $master [get_lib_cells */$master]]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Index stream, west edge
set idx_inputs [get_ports {idx_tdata[*] idx_tvalid idx_tlast}]
set_input_delay {*}$clk_outside -max 360 $idx_inputs
set_input_delay {*}$clk_outside -min 0 $idx_inputs
set_output_delay {*}$clk_outside -max 360 [get_ports idx_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports idx_tready]

# Skip-list stream, east edge
set skip_outputs [get_ports {skip_tdata[*] skip_tvalid skip_tlast}]
set_output_delay {*}$clk_outside -max 420 $skip_outputs
set_output_delay {*}$clk_outside -min 0 $skip_outputs
set_input_delay {*}$clk_outside -max 420 [get_ports skip_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports skip_tready]

# Register port, south edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_inputs
set_output_delay {*}$reg_clk_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_outputs

# Scan ports, south edge: chains 0 to 14 shift on clk and chain 15 on reg_clk.
# Each mode file gives their budgets.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set reg_clk_scan_input [get_ports {scan_in[15]}]
set reg_clk_scan_output [get_ports {scan_out[15]}]

# Register port into clk
# The request level crosses through a two-flop pip_sync. Address, write data and
# write enable stay in their reg_clk registers until the request has been seen in
# clk, so one clk period bounds their skew against the request. Hold is not
# checked across the two clocks.
set request [registers *req_held*]
set held_request [registers {*addr_held* *wdata_held* *we_held*}]
set_max_delay 888 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge back into reg_clk
# The acknowledge level crosses through a pip_sync. Read data stays in its clk
# registers while the acknowledge is high, and reg_clk samples it only after the
# synchronized acknowledge, so one clk period bounds it as well.
set acknowledge [registers *ack_level*]
set held_response [registers *rdata_hold*]
set_max_delay 888 -ignore_clock_latency -from $acknowledge -to [get_clocks reg_clk]
set_false_path -hold -from $acknowledge -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from $held_response -to [get_clocks reg_clk]
set_false_path -hold -from $held_response -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asynchronous at the pins and each enters a pip_sync in
# its own clock. We bound the wire to the synchronizer by one clk period and check
# no hold on it.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 888 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
