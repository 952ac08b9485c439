Run 23: closing rebuild with the port step's fix
================================================

Run 23 is ``make signoff FLOW_THREADS=8`` of commit ``9f25c43`` on a fresh
clone beside the working tree (so that the lock check runs), with an empty
``build/``. The commit holds the port step's fix and the ECO's port pass of
commit ``cee4ecc`` (runs/run22_port_trial.rst) and the bench check and scan
gate test of commit ``d3e4116``. The run started at 13:40; ``signoff run``
ended at 17:02 and the own checks at 17:07.

Flow
----

Synthesis, floorplan and placement repeat run 21. The tree stage's log equals
trial run 22's line for line (run 22 ran it at four threads), the port step's
fix included::

  port skew round 5: mean 681.5 ps, 0 of 550 port registers early, 14 late
  branch clkbuf_2_1__f_clk_core_regs (BUFx8_ASAP7_75t_R, 98.5 ps slew) above late port register u_loader.beat_dropped$_SDFF_PP0_ to BUFx12
  root clkbuf_0_u_loader.beat_clk below u_loader.u_beat_gate.u_icg (BUFx8_ASAP7_75t_R, 200 port registers alone) to BUFx4
  port skew after the branch roots: mean 681.5 ps, -23.9 to 34.3 ps
  [INFO RSZ-0032] Inserted 4514 hold buffers.

The global route log also equals run 22's (no overflow). Detailed routing took
2 h 02 min at eight threads (28.4 GB peak) and went through the same
violation counts as run 22's at seven threads (20,547 after the first pass,
then 3,024, 1,997, 36, 7, 7 and 0). The ECOs, each run once by ``make eco``,
printed run 22's lines::

  after: worst setup slack 5.1 ps, TNS 0.0 ps, 167 cells swapped
  port registers at SS, round 1: mean 637.7 ps, -30.8 to 42.9 ps, 98 late, 151 early
  round 1: 15 clock drivers to LVT, 0 taken back for early port registers
  port registers at SS, round 4: mean 636.7 ps, -29.9 to 19.5 ps, 0 late, 122 early
  after: 2 clock drivers to LVT, worst setup 5.1 ps, worst hold 2.2 ps
  hold paths: 0 data cells back to RVT, worst setup 5.1 ps, worst hold 2.2 ps

Sign-off
--------

``signoff run`` (signoff 1.6d) gave ``SIGNOFF PASS giant_pip: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, the lock check included.
``signoff run --record`` on the same database then wrote runs/signoff.csv.

=========================  ========================================  ======================
check                      run 23                                    run 21
=========================  ========================================  ======================
setup at SS                +5.1 ps                                   +1.3 ps
hold at FF / SS / TT       +2.2 / +3.9 / +10.4 ps                    +2.0 / +13.6 / +7.3 ps
scan shift setup at SS     +101.7 ps                                 +101.9 ps
clock slew at TT           44.3 ps                                   45.4 ps
port skew at SS / TT / FF  28.5 / 19.1 / 17.0 ps (limit 44.4)        41.1 / 29.2 / 24.5 ps
IR drop at full load       VDD 1.46%, VSS 1.69% (limit 2.4%,         1.44%, 1.67%
                           estimates)
power, workload            53.10 mW (estimate)                       53.09 mW
placed cells, utilization  61,366, 55.6%                             61,346, 55.6%
hold buffers (database)    8,723                                     8,694
wire length, vias          482,911 um, 666,727                       482,291 um, 666,042
DRC, LVS, routing          clean                                     clean
mutants, coverage          29 of 30, 100% lines and branches         28 of 30, 100%
=========================  ========================================  ======================

Every figure equals trial run 22's. By what they drive
(``scripts/hold_buffers.tcl``), the hold buffers are:

==============  ==================  ====================
class           after the tree      final database
==============  ==================  ====================
scan inputs     1,117               1,175
SRAM inputs     5,507               5,517
gate enables    0                   0
flop data       1,341               1,407
other, mixed    385 + 219           400 + 224
total           8,569               8,723
==============  ==================  ====================

The tree repair's log counts 4,514 insertions against the 8,569 cells named
``hold<N>`` after the tree, the same kind of gap as in runs 17 to 21.

The surviving mutant is a lane gate's test enable inverted, which only holds
that gate open in functional mode. ``make scan-gate-test`` shows the scan
shift simulation refusing it.

Worst setup path at SS, from a term evaluator's register behind its own gate
to the lane's token register (``signoff`` timing report, func mode)::

  Startpoint: lane[3].u_lane.u_term_eval.a_min_low[22]$_DFF_P_
  Endpoint: lane[3].u_lane.u_term_eval.token_pass$_DFF_P_
     0.5974 ^ lane[3].u_lane.u_term_eval.a_min_low[22]$_DFF_P_/CLK
     1.3565 ^ lane[3].u_lane.u_term_eval.token_pass$_DFF_P_/D
     1.3616   data required time
     0.0051   slack (MET)

Worst hold path at FF, from a lane queue's count to a merge node's head on the
delay-buffered branch of the free registers::

  Startpoint: lane[4].u_lane.u_fifo.count[0]$_SDFFE_PP0P_
  Endpoint: node[2].u_node.head_a_valid$_SDFFE_PP0P_
     0.2552 ^ lane[4].u_lane.u_fifo.count[0]$_SDFFE_PP0P_/CLK
     0.3669 v node[2].u_node.head_a_valid$_SDFFE_PP0P_/D
     0.3611 ^ node[2].u_node.head_a_valid$_SDFFE_PP0P_/CLK
     0.0022   slack (MET)

DRC and IR summaries (``signoff`` items)::

  drc deck: ran 258 rules, 0 violations; 50194 markers lie in 15 rules that
            stock blocks break too, and are not judged (89 of 442 windows)
  drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  routing: 0 of 61943 signal nets open, 0 shorts, 0 violations
  ir drop/VDD: 1.4616 % (at most 2.4), 10.2 mV at clkbuf_0_clk_regs (107.082, 45.63)
  ir drop/VSS: 1.6944 % (at most 2.4), 11.9 mV at clkbuf_0_clk_regs (107.082, 45.36)

Own checks
----------

==================  ======  ==============================================================
check               run 23  figure
==================  ======  ==============================================================
scan-shift          pass    16 chains, longest 856 flops, 1,856 shift cycles at 100 MHz
netlist-checks      pass    four-state reset run on RTL and netlist, gating 97.8%, SLVT 0%
power-ratios        pass    idle 5.2%, two-column 42.0% (estimates)
clock-report        pass    port registers -28.5 to +18.5 ps at SS, -14.0 to +16.9 at FF
power-sources       pass    30 VDD and 27 VSS points on the wires
first-beat          pass
latency-probe       fail    21 cycles (limit 16)
prune-probe         fail    335 cycles (limit under 300)
==================  ======  ==============================================================

The clock report at SS (``make clock-report``, build/ir/clock_6_final_slow.rpt)::

  == insertion delay of clk
  registers  12836 pins  min   546.5  mean   606.4  max   685.6 ps  skew  139.1 ps
  srams         12 pins  min   473.3  mean   543.4  max   577.8 ps  skew  104.5 ps
  == insertion delay of reg_clk
  registers     82 pins  min   112.1  mean   113.2  max   114.7 ps  skew    2.6 ps
  == port registers against the mean of clk
  mean arrival of the clk registers 606.4 ps, limit 30 ps
  550 port registers from -28.5 to +18.5 ps of the mean
  clock report: passed at the slow corner

At FF the registers lie at 276.1 to 355.5 ps (79.5 ps of skew). The hand-off
IR report gives 2.21% on VDD and 2.50% on VSS at 1.25 times full load over
the full-load window (run 21: 2.18% and 2.46%; estimates, under the
specification's 3%).

The routed picture (runs/route.png) is this run's final database.

Left open
---------

- The latency and prune-time probes, which the merge tree sets (it passes one
  token a cycle). They stand in ``signoff/pending`` with their figures.
- The early side of the stream port registers keeps 1.5 ps under the plan's
  30 ps at SS (the loader's write registers, ``wr_info[7]`` earliest at
  -28.5 ps), and hold at SS fell from +13.6 to +3.9 ps against run 21.
- Setup (+5.1 ps) and hold at FF (+2.2 ps) margins are thin.
