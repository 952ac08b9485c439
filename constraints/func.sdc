# giant_pip functional mode

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan held off: scan_mode = 0 and scan_en = 0 select the functional paths
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Paths count from the project's root, where both the flow and sign-off run.
source constraints/common.sdc

# Scan ports
# The tester holds the scan inputs low in function. The scan outputs keep their
# shift budget; they carry functional state that nobody samples in this mode, so
# we cut their setup and keep their hold.
set_case_analysis 0 [concat $clk_scan_inputs $reg_clk_scan_input]
set_output_delay {*}$clk_outside -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_output_delay {*}$reg_clk_outside -max 5000 $reg_clk_scan_output
set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_scan_output
set_false_path -setup -to [concat $clk_scan_outputs $reg_clk_scan_output]
