Run 17: clean rebuild of commit cd900e9
=======================================

Run 17 is ``make signoff`` on a fresh clone of commit ``cd900e9`` at the
same depth as the working tree, so that the lock check runs. It built
synthesis to GDS, the setup and clock ECOs once each, the hand-off views,
``signoff run`` and every own check, in 3 h 35 min at eight threads. Changes
against run 14: leaf clock buffers more than 10 um from the centre of their
flops move there after the tree (``flow/leaf_place.tcl``), a late stream
port register gets a clock buffer of its own from the net above its leaf
(``flow/port_skew.tcl``), and the hold margin of the flow's repair is 15 ps
instead of 10. The RTL and the clock structure are release 1.0's.

A first clone of the same commit was stopped by mistake at the start of
detailed routing, together with run 16. Its tree and global route gave the
same figures as run 17's to the last digit (4,601 hold buffers, -48.18 ps
after the tree, -8.94 ps at global route), so the stages repeat exactly at
eight threads.

Flow
----

====================================  ===========  ===========
Figure                                run 14       run 17
====================================  ===========  ===========
hold buffers at the tree (log)        3,402        4,601
hold buffers at the tree (database)   6,067        7,403
setup WNS after the tree repair       -14.7 ps     -48.2 ps
setup WNS at global route             n/a          -8.9 ps
leaf buffers moved                    none         75
late port registers re-clocked        none         2
detailed route                        1 h 47 min   2 h 7 min
placed cells (sign-off)               59,221       60,387
utilization (sign-off)                55.2%        55.4%
wire length                           491,951 um   489,572 um
setup ECO                             124 to LVT   127 to LVT
====================================  ===========  ===========

The database count is ``scripts/hold_buffers.tcl`` on ``4_cts.odb``; by what
they drive, run 17's are 1,155 on scan inputs, 4,377 on SRAM inputs, 1,613
on flop data inputs and 258 elsewhere.

Detailed routing ended with no violation. The setup ECO took the worst
slack from -25.9 to +5.3 ps in two rounds. The clock ECO's slew pass found
2 clock pins over 55 ps at TT under one driver (run 14: 23 pins) and swapped
it; its hold pass found 5 endpoints under 2 ps and took the worst hold from
+0.3 to +2.4 ps by swapping 5 clock drivers.

Sign-off
--------

``make signoff`` ran ``signoff run`` with the pending list of run 14, so
hold, which now passes, still had its row, and the verdict was
``SIGNOFF FAIL giant_pip (not signed off): 28 passed; failed: slack; open:
clocks``. The only failing item of ``slack`` was that row::

    fail pending/*: nothing fails under the pending row giant_pip:slack: remove the row

The row was removed and ``signoff run --record`` ran again on the same
database (``SIGNOFF OPEN giant_pip (not signed off): 28 passed; open: clocks``; it wrote runs/signoff.csv, so ``record`` was not compared in that run; in the first run it passed, with every figure within 2% of run 14's).

=========================  ==========================================================
check                      run 17
=========================  ==========================================================
setup at SS                +5.27 ps (lane 5 ``a_max_low[25]`` to ``token_pass``)
hold at FF                 +2.38 ps (lane 2 ``token_pass`` to ``entry_pass[6]``)
hold at SS / TT            +12.95 / +7.36 ps
clock slew at TT           63.7 ps at 2 pins, ``node[1].u_node.head_a_start[9]`` (miss)
port skew at SS            55.3 ps, ``u_loader.idx_tready``, mean 483.5 ps, 332 of 550 over 44.4 ps (miss)
port skew at TT / FF       34.0 / 22.5 ps (limit 44.4)
IR drop at full load       VDD 2.06%, VSS 1.92% (limit 2.4%, estimates)
power, workload            53.67 mW (estimate)
DRC, LVS, routing          clean
mutants, coverage          28 of 30 (20 of 20 control), 100% lines and branches
=========================  ==========================================================

The port registers pass at TT and FF and miss only at SS. ``make
clock-report`` puts them from -53.2 to +51.6 ps of the mean at SS (mean
492.0 ps, 343 of 550 more than 30 ps off) and from -22.6 to +17.0 ps at FF.
The SS mean came out 43 ps earlier than run 14's in sign-off's reading
(483.5 against 526.6 ps). The tree's port step judges the placement
estimate at SS, where all 550 were within 25 ps, and the spread appears
only after routing and only at SS. The cause was not traced.

Own checks
----------

=====================  ======  ==========================================================
check                  result  figure
=====================  ======  ==========================================================
scan-shift             pass    16 chains, 1,856 shift cycles at 100 MHz
netlist-checks         pass    97.8% of flops gated, SLVT 0%, SRAM enables on RTL and netlist
power-ratios           fail    idle 18.3%, two-column 49.6% (estimates)
clock-report           fail    port registers -53.2 to +51.6 ps of the mean at SS
power-sources-check    pass
latency-probe          fail    21 cycles, 15 of 179 stall-free row groups over 16
prune-probe            fail    335 cycles
=====================  ======  ==========================================================

Idle power by class on the final netlist: free clock buffers 1.002 mW and
free delay buffers 0.554 mW of idle's 1.985 mW. The hand-off IR report reads
17.00 mV (2.43%) on VDD at full load over the workload's steady window and
21.25 mV (3.04%) at 1.25 times (estimates). The three own checks that fail
on power, probes and ports stand in signoff/pending, as does the IR window.
``make signoff`` took 3 h 35 min against run 14's 3 h 5 min, because trials
of the root gate shared the machine until detailed routing.
