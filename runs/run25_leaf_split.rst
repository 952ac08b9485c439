Run 25: leaf clock nets cut to 60 um
====================================

Run 25 is a clean rebuild of commit ``9ff2f24`` on a fresh clone with an empty
``build/`` and eight threads. The RTL is run 24's. The commit adds one step to
the tree stage (``flow/leaf_split.tcl``), because run 24 missed sign-off's
clock slew at TT on one leaf net. Its 20 flops, head registers of merge nodes
0, 3 and 4 and one loader port register, lay from x = 89 to 200 um under one
buffer, although the stage asks the tree builder for clusters of 40 um. The
far flops saw 64.0 ps against 60 ps, and a stronger or LVT driver moved them by
0.07 ps, so the wire was the cause. The builder's log reports that its
clustering met the 40 um diameter::

  [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 40.0 um.
  [INFO CTS-0204] A clustering solution was found from clustering size of 20 and clustering diameter of 40.

The new step runs after the SRAM clocks are hung and before the leaf buffers
are moved to their flops. A leaf net whose flops span more than 60 um (half
perimeter of their bounding box) is cut at the widest gap along its longer
side, again until every part fits, and each part beyond the largest gets a
copy of the leaf buffer, fed from the same net. So the tree keeps its depth,
and the leaf move then places each copy at the centre of its flops.

``make signoff`` ran from 05:49 to 09:19 (flow to GDS by 08:30).

Flow
----

Synthesis, floorplan and placement repeat run 24's, since their inputs are
the same. At the tree the new step cut six nets::

  leaf net clknet_leaf_10_clk_core_regs: 20 flops over 125.8 um, cut into 11 + 8 + 1 flops
  leaf net clknet_leaf_39_clk_core_regs: 20 flops over 61.4 um, cut into 10 + 10 flops
  leaf net clknet_leaf_42_clk_core_regs: 13 flops over 83.8 um, cut into 12 + 1 flops
  leaf net clknet_leaf_41_clk_core_regs: 20 flops over 87.0 um, cut into 12 + 8 flops
  leaf net clknet_4_1__leaf_lane\[5\].u_lane.u_write_gate.gated_clk: 5 flops over 60.6 um, cut into 4 + 1 flops
  leaf net clknet_leaf_10_lane\[0\].u_lane.lane_clk: 19 flops over 67.8 um, cut into 17 + 2 flops
  leaf nets split: 6 of 1325, 7 buffers added (widest 125.8 um, limit 60.0 um)

The port step then left the stream port registers at -3.5 to +47.9 ps of the
mean (run 24: -10.1 to +47.6), with 18 late after its fifth round (run 24: 4).
The tree's hold repair reached +12.7 ps, where run 24's stopped at -126.7 ps
on one scan input of the register block. Global route had no overflow, with
setup at -11.0 ps and TNS -28.5 ps (run 24: -17.3 and -24.7 ps), and its
repair added 266 hold buffers (run 24: 137). Detailed routing took 1 h 40 min
(28.1 GB peak) through 21,151, 3,087, 2,025, 31, 4, 1, 1 and 0 violations. The
ECOs printed::

  before: worst setup slack -16.6 ps, TNS -19.9 ps
  after: worst setup slack 6.0 ps, TNS 0.0 ps, 183 cells swapped
  clock pins over 55.0 ps at the typical corner: 0, under 0 drivers
  port registers at SS, round 3: mean 653.3 ps, -23.3 to 15.1 ps, 0 late, 12 early
  after: 0 clock drivers to LVT, worst setup 6.0 ps, worst hold 3.7 ps

Sign-off
--------

The ``signoff run`` inside ``make signoff`` (signoff 1.6d, sign-off inputs of
``9ff2f24``) gave ``SIGNOFF FAIL giant_pip (not signed off): 29 passed;
failed: clocks``. Every check passed, and the clocks check failed on its
pending row alone::

  pass slew/func/TT: 46.431 ps (at most 60), node[0].u_node.head_b_start[1]$_DFFE_PP_/CLK; 0 of 12918 pins over
  fail pending/slew/*/TT: nothing fails under the pending row giant_pip:clocks:slew/*/TT: remove the row

Commit ``a4dd5d6`` removed the row, and ``signoff run --record`` on the same
database wrote runs/signoff.csv (commit ``ba3950f``) with::

  SIGNOFF PASS giant_pip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A plain ``signoff run`` at ``ba3950f``, on the same database, then gave::

  SIGNOFF PASS giant_pip: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=========================  ========================================  ======================
check                      run 25                                    run 24
=========================  ========================================  ======================
setup at SS                +6.0 ps                                   +5.7 ps
hold at FF / SS / TT       +3.7 / +17.3 / +9.0 ps                    +4.2 / +16.4 / +11.2 ps
scan shift setup at SS     +53.1 ps                                  +90.6 ps
clock slew at TT           46.4 ps (limit 60)                        64.0 ps (3 pins over)
port skew at SS / TT / FF  20.6 / 17.1 / 15.0 ps (limit 44.4)        22.6 / 22.5 / 23.7 ps
IR drop at full load       VDD 1.20%, VSS 1.65% (limit 2.4%,         1.20%, 1.65%
                           estimates)
power, workload            53.10 mW (estimate)                       53.07 mW
placed cells, utilization  62,497, 55.8%                             62,134, 55.8%
hold buffers (database)    9,814                                     9,467
wire length, vias          490,955 um, 676,260                       487,967 um, 671,641
DRC, LVS, routing          clean                                     clean
mutants, coverage          29 of 30, 100% lines and branches         29 of 30, 100%
excepted endpoints         1,778                                     1,778
=========================  ========================================  ======================

Worst setup path at SS, inside the root's merge node::

  setup/func/SS: 0.006047 ns, node[4].u_node.head_a_start[27]$_DFFE_PP_/QN to node[4].u_node.u_out_fifo.entry_start[2][8]$_DFF_P_/D

Worst hold path at FF, into a scan input of a lane's constant register::

  hold/func/FF: 0.003721 ns, lane[4].u_lane.write_key[124]$_DFF_P_/QN to lane[4].u_lane.constant_word[9][23]$_DFF_P_/SI

The worst shift-mode setup path starts at ``rst_n`` and ends at a counter
register of the register block (``u_config.u_ranges.high[0]``), like run 24's
(``u_config.u_dropped.high[5]``, +90.6 ps). Why it lost 37 ps was not traced.

Hold buffers by what they drive (``scripts/hold_buffers.tcl``):

==============  ==================  ====================
class           after the tree      final database
==============  ==================  ====================
scan inputs     1,336               1,445
SRAM inputs     5,782               5,848
gate enables    0                   0
flop data       1,536               1,588
other, mixed    437 + 260           665 + 268
total           9,351               9,814
==============  ==================  ====================

Own checks
----------

The own checks ran inside ``make signoff`` on the final netlist, at the
clone's commit of that time (``a4dd5d6``, whose checks equal ``ba3950f``'s).

==================  ======  ==============================================================
check               run 25  figure
==================  ======  ==============================================================
rtl-checks          pass    resets run with the read-data check on the RTL
scan-shift          pass    16 chains, longest 856 flops, 1,856 shift cycles at 100 MHz
netlist-checks      pass    four-state reset run on RTL and netlist, gating 97.8%, SLVT 0%,
                            SRAM enables on RTL and netlist in five bench runs
power-ratios        pass    idle 5.4%, two-column 42.3% (estimates)
clock-report        pass    port registers -22.2 to +14.3 ps at SS, -14.2 to +15.1 at FF
power-sources       pass    30 VDD and 27 VSS points on the wires
first-beat          pass    16 trials
latency-probe       fail    37 cycles at seven lanes, 29 / 30 / 34 at four to six (limit 16)
prune-probe         fail    1,810 cycles at seven lanes, 1,552 at six (limit under 300)
==================  ======  ==============================================================

The clock report at SS (``make clock-report``)::

  registers  12836 pins  min   556.8  mean   622.3  max   713.5 ps  skew  156.7 ps
  srams         12 pins  min   532.5  mean   565.0  max   583.2 ps  skew   50.7 ps
  mean arrival of the clk registers 622.3 ps, limit 30 ps
  550 port registers from -22.2 to +14.3 ps of the mean

The hand-off IR report gives 2.18% on VDD and 2.40% on VSS at 1.25 times full
load over the workload's power window (67.52 mW, estimates), and the hand-off
power report 11.23 mW of standard cells at full load. ``make signoff`` ended
at 09:19, three and a half hours after it started, with the sign-off failure
above and the two probes as its only failures.

What changed against run 24
---------------------------

The clock slew at TT fell from 64.0 to 46.4 ps, and the widest leaf net now
spans under 60 um. The port registers lie closer to the mean at every
corner. The hold buffer count rose by 483 after the tree, where the tree's
repair now met its margin on every path (run 24's gave up on one), and by 347
in the final database. The other figures moved by a few ps, as a new tree on
the same placement gives.
