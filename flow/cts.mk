# Clock tree stage

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export GIANT_PIP_SDC          = $(PROJECT_DIR)/constraints/flow.sdc
export GIANT_PIP_FLOW_DIR     = $(PROJECT_DIR)/flow

# Stream port registers within this many ps of the mean clk arrival at SS, under
# the 30 ps of the plan, since routing moves the arrivals a little
export PORT_SKEW_TARGET       = 25

# Repair runs in post_cts.tcl, once the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Large buffers for the trunk, whose wires run on M5 (set_rc.tcl)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40

# A leaf net whose flops span more than this (half perimeter) is cut in parts,
# each with a copy of its buffer (leaf_split.tcl). Leaf nets run on M2 and M3,
# and 126 um of them gave 64 ps of slew at TT in run 24.
export LEAF_MAX_SPAN_UM       = 60

# A leaf clock buffer further than this from the centre of its flops moves to
# them (leaf_place.tcl), since leaf nets are routed on M2 and M3
export LEAF_MAX_OFFSET_UM     = 10

# Clock slew at SS that the builder designs for, in ps (pre_cts.tcl)
export CTS_MAX_SLEW           = 70

# Sign-off checks hold at FF with extracted wires; the estimates read optimistic
# there (run 14 missed by 1.4 ps on a scan path after a 10 ps margin).
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
