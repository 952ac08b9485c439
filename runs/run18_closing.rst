Run 18: root idle gate, clean rebuild
=====================================

Run 18 is ``make signoff`` on a clone of the root gate commits at the same
depth as the working tree, so that the lock check runs. Against release 1.1
(run 17) it changes three things:

- The root idle gate of runs/run16_root_idle_gate.patch is in the RTL and
  the flow: one idle gate at the root of the core's tree, every other gate on
  its output ``clk_core``, its request registered in ``core_enable_early``
  beside it, and the beat registers gated by ``idx_tready``.
- Clock tree cells are ``dont_touch`` while the flow repairs timing after
  the tree and after global routing (``flow/clock_cells.tcl``).
- The port step gives a register that stays late on a raised leaf that goes
  back a clock buffer of its own, fed from the leaf's input net.

The run started on commit ``833ae96``. During detailed routing, before the
ECO stage, the clone was brought to commit ``b0c6a6d``, whose only flow
changes are a port pass in ``flow/eco_clock.tcl`` and a stamp that keeps
``make eco`` from running twice (``flow/flow.mk``). Make had read the old
``flow/flow.mk`` when it started, so the ECO stage ran the old recipe with the
new script. Every stage before it has the same inputs at both commits. The tree stage to the last own check
took 3 h 20 min at eight threads, after synthesis and placement had run
once in 14 min.

Flow
----

====================================  ===========  ===========
Figure                                run 17       run 18
====================================  ===========  ===========
hold buffers at the tree (log)        4,601        4,912
hold buffers at the tree (database)   7,403        8,576
setup WNS after the tree repair       -48.2 ps     -29.3 ps
setup TNS after the tree repair       n/a          -1,867 ps
setup WNS at global route             -8.9 ps      -7.5 ps (1 endpoint)
global route overflow                 0            0
leaf buffers moved                    75           71
detailed route                        2 h 7 min    1 h 59 min
wire length (router)                  489,572 um   484,193 um
setup ECO                             127 to LVT   95 to LVT
====================================  ===========  ===========

By what they drive (``scripts/hold_buffers.tcl`` on ``4_cts.odb``), run 18's
hold buffers are 1,254 on scan inputs, 5,343 on SRAM inputs, 1,359 on flop
data inputs and 620 elsewhere; run 17 had 4,377 on SRAM inputs. The
repair's log counts 4,912 insertions where the database holds 8,576 cells
named ``hold<N>``, and the same gap was in run 17 (4,601 and 7,403); global
route added 221 in run 17 and 23 here.

Detailed routing ended with no violation. The setup ECO took the worst
slack from -14.8 to +6.5 ps in one round (95 cells to LVT). The clock ECO's
slew pass found 6 clock pins over 55 ps at TT under 2 drivers, swapped both
and left all 6 over 55 ps. Its new port pass read the stream port registers
at SS from -23.0 to +38.3 ps of the mean (644.4 ps), 11 more than 20 ps late,
all loader and writer control registers that the port step had clocked from
their own buffers. Eleven of those buffers and then one level-2 buffer went
to LVT, and the registers came to -22.7 to +13.5 ps. Its hold pass swapped
one SRAM clock buffer and took the worst hold from +1.1 to +2.4 ps.

Why the port registers spread in run 17
---------------------------------------

Run 17 missed sign-off's port skew at SS by 11 ps, while its tree's port
step had reported every stream port register within 25 ps of the mean. We
measured each register's clock arrival at SS, the same way as the port step
(latest rise arrival, placement estimate), on run 17's databases:

==========================================  ========  ==============  ==========  ==========
database                                    mean      port registers  over 25 ps  over 44 ps
==========================================  ========  ==============  ==========  ==========
port step, inside the tree stage (log)      589.8 ps  within 25 ps    0           0
``4_cts.odb``                               555.3 ps  -49.2 to +53.2  343         121
``4_cts.odb``, five buffers back to RVT     589.9 ps  -20.1 to +23.0  0           0
``5_1_grt.odb``, ``5_route.odb``            555.3 ps  -49.1 to +53.2  343         121
``6_final.odb`` with sign-off's SS SPEF     516.6 ps  -55.9 to +54.2  343         332
==========================================  ========  ==============  ==========  ==========

The tree builder uses RVT buffers only, and the one step of the tree stage
that swaps cells is the timing repair that follows the port step in
``flow/post_cts.tcl``. It left five trunk buffers LVT (``clkbuf_0_clk``,
``clkbuf_1_1_0_clk``, ``clkbuf_2_2_0_clk``, ``clkbuf_3_4__f_clk``,
``clkbuf_leaf_45_clk``), so most of the gated flops came 34 ps earlier,
while the free branch with ``idx_tready`` and the writer's branch moved less
or not at all. Most likely the repair's critical VT swap did it, which takes
the fanin cone of the worst endpoints (mostly clock gate enables here); we
did not confirm that in the tool's source. Swapping the five back on
``4_cts.odb`` restores the port step's figures exactly, so the
spread was there from the tree stage on, and routing added under 9 ps. The
flow now marks every clock net driver ``dont_touch`` for the repair after
the tree and the one after global routing, and frees them again before the
ECOs (``flow/clock_cells.tcl``). Run 18's ``4_cts.odb`` has no LVT clock
cell.

The port step on the root gate structure
----------------------------------------

With the root gate, the tree builder puts the loader's and the writer's
registers, which sit under the idle gate but behind no other gate, on one
branch of their own (``clk_core_regs``), and balances it against the gated
branches with seven delay buffers. On that branch the writer's leaves hang
on one BUFx12 net that reaches 50 um east to the edge, and the loader's
control registers (``wr_hit``, ``loading``, ``pruning``) on a BUFx8 net
spanning 60 x 60 um. At SS:

==================================================  ========  ==============  =============  =============
stage                                               mean      port registers  outside 20 ps  outside 30 ps
==================================================  ========  ==============  =============  =============
after the tree, placement estimate (``4_cts.odb``)  679.7 ps  -13.6 to +42.8  192            18
final database, flow SPEF, before the port pass     644.4 ps  -23.0 to +38.3  25             not read
the same after the port pass                        644.2 ps  -22.7 to +13.5  14             0
==================================================  ========  ==============  =============  =============

After the tree, 140 port registers stood more than 25 ps late, 130 of them
the writer's (up to +31 ps) and the rest loader registers on their own
buffers (up to +43 ps, ``wr_hit``, ``loading``, ``pruning``). Raising a
writer leaf onto the net above it loads that net with the leaf's wire, so
the step did not converge for them (147, 197, 142, 144 and 145 late in its
five rounds). On the placement estimate, swapping the loader's two level-2
buffers and one leaf to LVT brought every loader register within 25 ps
(largest +31.5 ps, a writer register), which is what led to the ECO's port
pass. On the extracted wires after routing the writer registers came out
inside 20 ps of the mean, and only the 11 registers on own buffers needed
the pass.

A trial kept each re-clocked loader register on a buffer of its own and fed
that buffer from one level higher while it was late, back again once early.
One level of that branch is about 70 ps at SS, so the registers swung from
28 to 58 ps early to about 40 ps late, and the trial was not taken.

Sign-off
--------

``make signoff`` ran ``signoff run`` with run 17's pending list, and the
verdict was ``SIGNOFF OPEN giant_pip (not signed off): 29 passed; open:
clocks``. Its record check passed against run 17's figures. With the pending
list rewritten for run 18, ``signoff run --record`` ran again on the same
database (``SIGNOFF OPEN giant_pip (not signed off): 28 passed; open:
clocks``, the record check not applicable in that run) and wrote
runs/signoff.csv.

=========================  ==========================================================  ==========================================
check                      run 18                                                      run 17
=========================  ==========================================================  ==========================================
setup at SS                +6.3 ps (``node[4]`` ``head_b_start[0]`` to its queue)       +5.3 ps
hold at FF                 +2.4 ps (``u_loader.wr_key[120]`` to a lane 1 queue entry)  +2.4 ps
hold at SS / TT            +14.4 / +7.9 ps                                             +13.0 / +7.4 ps
clock slew at TT           102.2 ps at 1 pin, ``core_enable_early`` (miss)             63.7 ps at 2 pins (miss)
port skew at SS / TT / FF  21.6 / 19.4 / 22.7 ps (limit 44.4)                          55.3 (miss) / 34.0 / 22.5 ps
IR drop at full load       VDD 1.20%, VSS 1.91% (limit 2.4%, estimates)                VDD 2.06%, VSS 1.92%
power, workload            53.07 mW (estimate)                                         53.67 mW
placed cells, utilization  61,306, 55.6%                                               60,387, 55.4%
DRC, LVS, routing          clean (258 rules, 0 router violations)                      clean
mutants, coverage          28 of 30 (20 of 20 control), 100% lines and branches        the same
=========================  ==========================================================  ==========================================

The worst setup path is a merge node's compare-and-advance, launched from
the ``clk_core_regs`` branch at 694 ps::

    node[4].u_node.head_b_start[0]$_DFFE_PP_/CLK      0.6943
    node[4].u_node.u_out_fifo.entry_start[2][17]/D    1.3778   data arrival time
                                                      1.3842   data required time
                                                      0.0063   slack (MET)

and the worst hold path runs from the loader's beat registers to a lane
queue::

    Endpoint: lane[1].u_lane.u_fifo.entry_end[7][16]$_DFF_P_
                                        0.3306   data arrival time
                                        0.3282   data required time
                                        0.0024   slack (MET)

The clock slew miss is new. The pre-tree step placed ``core_enable_early``
beside the idle gate at (177.6, 75.9) um, and the tree builder then moved
the gate 49 um west to (128.5, 74.5) um; a probe that ran the pre-tree step
and ``clock_tree_synthesis`` alone on ``3_place.odb`` shows the move. The
builder clocked the flop straight from the free branch's level-1 net
``clknet_1_1__leaf_clk_regs``, whose driver stands 98 um away, so the pin
switches in 102 ps at TT. The clock ECO's slew pass swapped that driver to
LVT without bringing the pin under 55 ps. Not fixed in this run: the flop
has to be placed after the tree, and given a clock buffer of its own.

Own checks
----------

=====================  ======  ==========================================================
check                  result  figure
=====================  ======  ==========================================================
scan-shift             pass    16 chains, 1,856 shift cycles at 100 MHz
netlist-checks         fail    netlist: ``skip_tvalid`` unknown at 31.08 ns in the reset
power-ratios           pass    idle 5.2%, two-column 42.2% (estimates)
clock-report           pass    port registers -21.7 to +12.8 ps at SS, -10.6 to +23.8 at FF
power-sources-check    pass    30 VDD and 27 VSS points on the wires
first-beat             pass
latency-probe          fail    21 cycles, 15 of 179 stall-free row groups over 16
prune-probe            fail    335 cycles
=====================  ======  ==========================================================

``netlist-checks`` stopped at its first part, the four-state reset run of
the final netlist: ``skip_tvalid`` is unknown on the third ``clk`` edge after
``rst_n`` falls at power-up, where the interface specification has it low.
The writer's valid register sits behind the root idle gate, whose enable
flop holds no known value until the reset reaches it, so the register clears
on the fourth edge. Review row G5 had found the fourth-edge clear and judged
that no port shows it, which holds for a reset of a core that has run, but
not at power-up. The rest of the check was run by hand on the same netlist
afterwards (``make -k check-xsim-rtl check-gating check-slvt
check-sram-enable check-sram-enable-netlist``) and passed: the RTL reset run,
97.8% of flops gated, SLVT 0% and the SRAM enables on RTL and netlist.

Idle power by class on the final netlist (mW, estimates):

==============  ========  ======
class           run 17    run 18
==============  ========  ======
free buffers    1.002     0.196
free delays     0.554     0.062
free flops      not read  0.294
other, leakage  not read  0.031
idle total      1.985     0.584
==============  ========  ======

The clock report puts the ``clk`` registers 547 to 689 ps below the pin at
SS (mean 613.5 ps, skew 141.5 ps) and 278 to 360 ps at FF (skew 82.4 ps),
and the SRAM clock pins 505 to 585 ps at SS. The hand-off IR report reads
2.01% on VDD and 2.95% on VSS at 1.25 times full load over the workload's
steady window (67.5 mW, estimates), against a limit under 3%, which closes
run 17's miss there (3.04%).

Left open: the clock slew of ``core_enable_early``, the power-up value of
``skip_tvalid``, and the two probes, which the root gate did not change.
