Runs 19 and 20: reset opens every gate, idle gate's flops reclocked
===================================================================

Run 19 is ``make signoff`` on a clone of commit ``a54f80b`` at the same depth
as the working tree. Against release 1.2 (run 18) it changes two things:

- RTL: the synchronized reset opens every clock gate directly
  (``core_enable = core_enable_early | rst``). At power-up the idle gate's
  enable flop holds no known value until the reset reaches it, and run 18's
  four-state netlist run showed ``skip_tvalid`` unknown on the third edge.
- Clock structure around the idle gate (``flow/pre_cts.tcl``,
  ``flow/post_cts_hang.tcl``): the gate is placed where the tree builder
  moves it, the middle of its sinks' bounding box. Its enable flop, the core
  reset synchronizer and the cells between them and the gate's enable are
  placed beside it. After the tree the three flops go back beside the gate
  and share a clock buffer of their own, fed from two levels above the
  enable flop's leaf.

Run 20 takes run 19's databases up to routing (copied into a fresh clone,
with their stage stamps, whose inputs are the same) and redoes the final
stage, the ECOs and the hand-off at commit ``eea1d06``. Before its
``signoff run`` the clone was brought to ``32e3b4d``, which changes only the
pending list and runs/signoff.csv. Its ECOs have two new passes, a slew pass
in ``flow/eco.tcl`` and a setup pass in ``flow/eco_clock.tcl``, both made for
run 19's misses. A first start of the ECO stage was stopped before it wrote
anything, to add the slew pass.

Trials at the tree
------------------

The tree builder moves each clock gate to the middle of the box that its
output net spans. In run 18 it moved the idle gate 49 um away from the enable
flop that the pre-tree step had put beside it, and left the flop on a free
branch net whose driver stood 98 um off (102 ps of clock slew at TT). We tried
the flop's clock at the tree stage, on run 18's placement and then on run 19's
own, reading the slack at SS after the tree's repair:

========================================================  ==============  =================
flops' clock                                              enable check    request into flop
========================================================  ==============  =================
free leaf net, far from its driver (run 18, final)        +51 ps          +220 ps
the gate's own clock net (run 18's placement, 4 threads)  not the worst   -102 ps
own buffer, one level above the leaf (the same)           +1 ps           +214 ps
own buffer, two levels above, path cells left (run 19)    -48.3 ps        +292 ps
the same with the path cells beside the gate (run 19)     -2.1 ps (est.)  +292 ps
========================================================  ==============  =================

The fourth row's miss was the new reset path into the gate's enable. The scan
mux, the OR and two buffers of the reset tree still stood where the flops and
the gate had been before the pre-tree step moved them, about 270 um of wire::

  u_core_rst_sync.second$_DFF_P_/CLK      706.2
  _56799_/Y (AOI21x1, scan mux)            815.9
  place7673/Y (BUFx10)                     852.7
  place7672/Y (BUFx12f)                    921.7
  u_idle_gate.u_icg/ENA                    984.4   required 936.0, slack -48.4

Placing those cells beside the gate too (the fifth row) left the tree's
repair at -7.6 ps on a merge node's queue gate, against -29.8 ps in run 18.
The idle gate's flops then switch in 19 ps at SS on the placement estimate.

Flow
----

====================================  ===========  ===========
figure                                run 18       run 19
====================================  ===========  ===========
setup WNS after the tree repair       -29.8 ps     -7.6 ps
hold buffers at the tree (log)        4,912        5,039
hold buffers at the tree (database)   8,576        8,516
leaf buffers moved                    71           79
port step buffers                     n/a          214
setup WNS at global route             -7.5 ps      -28.6 ps (8 endpoints)
global route overflow                 0            0
detailed route                        1 h 59 min   2 h 4 min, 0 violations
wire length (sign-off)                484,193 um   482,291 um
====================================  ===========  ===========

Run 19's hold buffers at the tree are 1,118 on scan inputs, 5,505 on SRAM
inputs, 1,256 on flop data inputs, 415 elsewhere and 222 mixed
(``scripts/hold_buffers.tcl``). The gap between the repair's log and the
database (5,039 and 8,516) has a likely cause in a public version of the
resizer's hold repair: when an inserted buffer is backed out for slew or
setup, the count of inserted buffers is set back to zero, so the log
undercounts. We did not check that against the installed tool's source.

The worst setup path at global route is a merge node's compare-and-advance
into its output queue's gate (``node[3]``), as in earlier runs.

During detailed routing, ``make check-floorplan early`` ran in the same clone.
Its place target touched the placed databases, so at the final stage ORFS
found ``3_place.odb`` newer than ``4_1_cts.odb`` and began the tree stage
again. That was stopped after six minutes, the databases' dates were put back
in stage order by hand, and make went on from the routed database. Only the
tree stage's log was lost (its output is in the run's console log).
``flow/stage_inputs.sh`` now touches the earlier stages in order when a stage
is redone, and touches the clock period file with the synthesis stage, since
a copy of run 19's stages into a fresh clone redid synthesis from it.

ECOs
----

Run 19's setup ECO took the worst slack from -23.6 to -2.6 ps (314 cells to
LVT) and then stopped, with the last paths LVT all along. The port pass read
the stream port registers at SS from -38.5 to +59.8 ps of the mean and took
them to -38.3 to +40.0 ps with 15 swaps, and the hold pass found one hold
endpoint at -0.6 ps whose only candidate swap would have cost setup.

Sign-off then gave these misses, which matched the ECO's own figures to the
tenth of a picosecond::

  fail setup/func/SS: -0.002575 ns, node[4].u_node.head_a_start[12]$_DFFE_PP_/QN
       to node[4].u_node.u_out_fifo.entry[3].u_end_gate.u_icg/ENA
  fail hold/func/FF: -0.000578 ns, lane[4].u_lane.u_fifo.count[0]$_SDFFE_PP0P_/QN
       to node[2].u_node.head_a_valid$_SDFFE_PP0P_/D
  fail slew/func/SS: 1 pins over; worst place6177/A 0.324 ns (at most 0.32)

The slew pin is the far end of a 200 um net from a BUFx5. In a session on run
19's final database, with the flow's SPEF, swaps showed what each miss needs:

==============================================  ======================  =======  ===========
swaps to LVT                                    setup                   hold     port spread
==============================================  ======================  =======  ===========
none                                            -2.6 ps                 -0.6 ps  40.0 ps
launch leaf of the setup path                   -1.7 ps                 -0.6 ps  40.1 ps
the same and the capture leaf of the hold path  -1.7 ps                 +2.0 ps  not read
the same and the level above the launch leaf    +0.6 ps                 +2.0 ps  40.3 ps
the slew pin's driver (place6178)               slew 324.0 to 298.0 ps
==============================================  ======================  =======  ===========

So the setup ECO gained a slew pass (a data pin over 310 ps gets its driver
to LVT), and the clock ECO a setup pass ahead of its hold pass: a path still
under 0 ps gets its launching register's clock drivers to LVT, the leaf first,
then the levels above, each swap kept only if setup and TNS improve, hold
stays within its margin and the port spread grows under 1 ps. In run 20 they
did this::

  slew: place6177/A 324.0 ps, driver place6178 to LVT, now 298.0 ps
  setup level 0: clkbuf_leaf_25_clk_core_regs taken back, setup -1.7 ps, TNS -1.7 ps, hold -0.6 ps
  setup level 1: clkbuf_2_0__f_clk_core_regs to LVT, setup 0.4 ps, TNS 0.0 ps, hold 0.0 ps
  after: 1 clock drivers to LVT, worst setup 0.4 ps, worst hold 2.0 ps

Sign-off
--------

Run 19's ``signoff run`` gave ``SIGNOFF FAIL giant_pip (not signed off): 26
passed; failed: slack, clocks, electrical, record``. Slack and electrical are
the three misses above. Clocks failed only on its pending row, which run 18's
clock slew miss had left and which nothing failed under any more. The record
check failed on the exceptions' reach, 2,130 endpoints against 2,128 recorded
in run 18, because the reset's maximum delay from ``rst_n`` now also reaches
the idle gate's enable through the OR in scan mode. ``signoff run --record``
on run 19's database, with the pending list rewritten, then gave SIGNOFF OPEN
(27 passed, open slack and electrical) and wrote runs/signoff.csv.

Run 20's ``signoff run`` gave ``SIGNOFF PASS giant_pip: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, with its record check passing
against run 19's figures. ``signoff run --record`` on run 20's database then
gave SIGNOFF PASS again (29 passed, the record check not applicable in that
run) and wrote runs/signoff.csv.

=========================  ==============================================  ========================
check                      run 20                                          run 18
=========================  ==============================================  ========================
setup at SS                +1.3 ps (``skip_tready`` to a writer register)  +6.3 ps
hold at FF                 +2.0 ps                                         +2.4 ps
hold at SS / TT            +13.6 / +7.3 ps                                 +14.4 / +7.9 ps
clock slew at TT           45.4 ps                                         102.2 ps at 1 pin (miss)
port skew at SS / TT / FF  41.1 / 29.2 / 24.5 ps (limit 44.4)              21.6 / 19.4 / 22.7 ps
IR drop at full load       VDD 1.44%, VSS 1.67% (limit 2.4%, estimates)    VDD 1.20%, VSS 1.91%
power, workload            53.09 mW (estimate)                             53.07 mW
placed cells, utilization  61,346, 55.6%                                   61,306, 55.6%
DRC, LVS, routing          clean                                           clean
mutants, coverage          28 of 30, 100% lines and branches               the same
=========================  ==============================================  ========================

Run 19's clock check had the same slew and port skew (40.8 ps at SS).

Own checks
----------

==================  ======  ==============================================================
check               run 20  figure
==================  ======  ==============================================================
scan-shift          pass    16 chains, 1,856 shift cycles at 100 MHz
netlist-checks      pass    ``skip_tvalid`` low from the third edge of a power-up reset
power-ratios        pass    idle 5.2%, two-column 42.0% (estimates)
clock-report        fail    port registers -36.3 to +38.3 ps at SS, 88 of 550 over 30 ps
power-sources       pass    30 VDD and 27 VSS points on the wires
first-beat          pass
latency-probe       fail    21 cycles, 15 of 179 stall-free row groups over 16
prune-probe         fail    335 cycles
==================  ======  ==============================================================

Run 19's own checks gave the same results, with the same figures. The
four-state run passed on the netlist as on the RTL, and gating (97.8%), SLVT
(0%) and the SRAM enables pass. The hand-off IR report reads 2.18% on VDD and
2.46% on VSS at 1.25 times full load (estimates), against run 18's 2.95%.

The clock report's miss is the plan's own 30 ps, not sign-off's 44.4 ps. After
the tree the port step left the loader's control registers on buffers of their
own, and the routed tree put them up to 38 ps late and some loader data
registers 36 ps early. The ECO's port pass took back its second round, which
would have cost 11 ps of setup.

Left open
---------

- The closing run is not a rebuild from a fresh clone: run 20 took run 19's
  databases up to routing, and a clean ``make signoff`` of the release commit
  has not been run.
- The stream port registers against the plan's 30 ps at SS (clock report).
- The latency and prune-time probes, which the merge tree sets.
- Setup (+1.3 ps) and hold (+2.0 ps) margins are thin.
