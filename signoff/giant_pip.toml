include = "signoff/giant_pip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/giant_pip/base/1_2_yosys.v"
odb = "build/flow/results/asap7/giant_pip/base/6_final.odb"
gds = "build/flow/results/asap7/giant_pip/base/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project models of the macros: a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
