include = ["signoff/giant_pip.limits.toml", "signoff/giant_pip.power.toml"]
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

# register port request into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_held"]
reason = "the registered request is a level held until its acknowledge, synchronized by two flops in clk"

# acknowledge back into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_level"]
reason = "the acknowledge is a level held until the request falls, synchronized by two flops in reg_clk"

# request fields and read data
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we_held", "u_reg_port.addr_held", "u_reg_port.wdata_held", "u_config.rdata_hold"]
reason = "held by the host until the acknowledge, and by the core from its acknowledge until the request falls, which a core reset does not change; loaded only behind the synchronized request or acknowledge"

# Reserved fields of the index beat (interface specification, index beat format)
[[allow]]
what = "unread_input"
names = ["idx_tdata[195]", "idx_tdata[196]", "idx_tdata[197]", "idx_tdata[198]", "idx_tdata[199]", "idx_tdata[208]", "idx_tdata[209]", "idx_tdata[210]", "idx_tdata[211]", "idx_tdata[212]", "idx_tdata[213]", "idx_tdata[214]", "idx_tdata[215]", "idx_tdata[216]", "idx_tdata[217]", "idx_tdata[218]", "idx_tdata[219]", "idx_tdata[220]", "idx_tdata[221]", "idx_tdata[222]", "idx_tdata[223]", "idx_tdata[224]", "idx_tdata[225]", "idx_tdata[226]", "idx_tdata[227]", "idx_tdata[228]", "idx_tdata[229]", "idx_tdata[230]", "idx_tdata[231]", "idx_tdata[232]", "idx_tdata[233]", "idx_tdata[234]", "idx_tdata[235]", "idx_tdata[236]", "idx_tdata[237]", "idx_tdata[238]", "idx_tdata[239]", "idx_tdata[240]", "idx_tdata[241]", "idx_tdata[242]", "idx_tdata[243]", "idx_tdata[244]", "idx_tdata[245]", "idx_tdata[246]", "idx_tdata[247]", "idx_tdata[248]", "idx_tdata[249]", "idx_tdata[250]", "idx_tdata[251]", "idx_tdata[252]", "idx_tdata[253]", "idx_tdata[254]", "idx_tdata[255]"]
reason = "reserved bits of the beat's tag, sent as 0 and not read"

# Node 2's output queue without its tail merge: the latency run must see a
# range leave more than 16 cycles after its closing read
[[fault]]
patch = "tests/cases/node2_no_tail_merge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/node2_intersect_no_join.patch"
fails = "bench"
