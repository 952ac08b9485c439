# Setup repair after repair_design; detailed placement legalizes what it adds

log_cmd estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# Buffers from repair_design and repair_timing come without supply connections
global_connect
