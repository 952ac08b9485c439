# giant_pip for the layout flow: functional clocks with the scan controls left free,
# so that repair also sees the shift paths

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source constraints/common.sdc

# Scan chains
# Shifting runs at 10 ns in sign-off. Here the chains only need hold, so the ports
# get no setup budget against the 888 ps clock.
set_input_delay {*}$clk_outside 0 $clk_scan_inputs
set_output_delay {*}$clk_outside 0 $clk_scan_outputs
set_input_delay {*}$reg_clk_outside 0 $reg_clk_scan_input
set_output_delay {*}$reg_clk_outside 0 $reg_clk_scan_output
