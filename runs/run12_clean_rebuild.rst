Run 12: clean rebuild with SRAM clock buffers and the clock ECO
===============================================================

Run 12 is ``make signoff`` on a fresh clone, started at commit ``3039900``:
the frozen RTL through synthesis, floorplan, placement, the tree, routing,
the final stage, the ECOs, the hand-off views, ``signoff run`` and the
project's own checks. It is the first full run with the buffer on each
``scan_out`` (``flow/scan_stitch.tcl``), the port-register clock buffers
(``flow/port_skew.tcl``) and a clock buffer of its own for each SRAM. It
missed sign-off only by small margins, so the clock ECO (``flow/eco_clock.tcl``)
was written during the run and applied to its final database. Every check
of ``signoff run`` then passed.

SRAM clock buffers
------------------

Run 11 hung each SRAM's clock pin straight on its lane's branch net, one
level above the leaf nearest the pin. The pin (25 fF) and its wire made
that net the heaviest in the tree (74.7 fF in lane 1), and the leaf buffers
below it switched late and slowly. That gave both of run 11's clock misses:
hold at FF on scan paths captured under lanes 1 and 5, and a clock pin slew
of 68 ps at TT on lane 4's constant words. ``flow/post_cts_hang.tcl`` now
gives each SRAM a BUFx8 of its own, placed by the branch net's driver and
fed from the net above it. The macro's arrival stays level with the branch
net, and the branch net carries only leaf buffers::

    lane\[4\].u_lane.u_sram_key.u_macro clock by sram_clkbuf_8 on clknet_0_lane\[4\].u_lane.lane_clk, 43.9 um from the leaf buffer

The tree itself is unchanged, and the figures before repair match run 11's
(WNS -211 ps, hold -111 ps). The port-skew step found no stream port
register more than 25 ps early (mean arrival 589 ps at SS with placement
parasitics), so it added no buffer.

=================================  ===========  ===========
Figure                             run 11       run 12
=================================  ===========  ===========
setup WNS at SS after the tree     -13.9 ps     -10.2 ps
hold WNS at FF after the tree      +7.0 ps      +8.7 ps
hold buffers at the tree           8,480        7,601
hold buffers at global route       812          505
setup WNS after global route       -18.4 ps     +0.1 ps
=================================  ===========  ===========

Global routing ended with no overflow (18.9% of the capacity used).

Detailed routing
----------------

The first detailed route was killed by the kernel 37 minutes in, at 26 GB,
while a second router (the routing ECO below) held another 26 GB. The stage
was run again alone from the saved global route, and its stamp was recorded
by ``flow/stage_inputs.sh``. It took 1 h 57 min at eight threads, with the
violations falling from 20,424 to none in seven passes (20,424, 2,784,
1,777, 49, 3, 3, 0). Only one router may run at a time on this machine.

Hand-off
--------

``make handoff`` stopped at once on the first try: ``flow/handoff.tcl``
sourced ORFS's Liberty reader without its utilities
(``invalid command name "env_var_exists_and_non_empty"``). With ``util.tcl``
sourced first it wrote the LEF and both timing models. The models are now
written without the input driving cell, which ``write_timing_model`` would
have counted into every arc.

ECOs
----

The setup ECO swapped 115 cells to LVT in two rounds::

    before: worst setup slack -10.4 ps, TNS -24.9 ps
    after: worst setup slack 5.8 ps, TNS 0.0 ps, 115 cells swapped

Sign-off on that database passed 25 checks and missed two, each by a
little: hold at FF by 1.3 ps on 5 scan paths into lane 5's constant words,
and clock pin slew at TT by 2.4 ps (62.4 ps) on 8 pins of lane 4's
constant word 14. The clock ECO keeps every wire. It swaps the RVT clock
driver of each slow leaf, and of each register or SRAM that captures a path
under 2 ps of hold, to LVT. Then it takes LVT cells on the hold paths still
short back to RVT, and it takes back any swap that costs setup. Here it
swapped one leaf buffer for slew and seven for hold, and took one flop back
to RVT::

    hold endpoints under 2.0 ps: 3, under 2 clock drivers
    before: worst setup 5.8 ps, worst hold -0.4 ps
    sram_clkbuf_5: BUFx8_ASAP7_75t_R to LVT, setup 5.8 ps, hold 1.9 ps
    lane\[5\].u_lane.u_term_eval.a_row_count\[0\]$_DFF_P_: SDFHx1_ASAP7_75t_L to RVT, setup 5.8 ps, hold 2.1 ps

The hold pass ran twice on this database, because the script grew while
the run went on. The first version swapped six leaf buffers and left -0.4
ps at an SRAM input of lane 2. The second version also took SRAM clock
drivers and short hold paths, and closed it. ``make eco`` now runs the
second version once. Its first round picks the same leaves, so a clean
rebuild should end the same way, but that has not been run.

Sign-off
--------

=================================  ============  ============
Figure                             run 11        run 12
=================================  ============  ============
setup WNS at SS (func)             +4.1 ps       +5.8 ps
hold WNS at FF                     -4.5 ps (10)  +2.1 ps
clock pin slew at TT               68.0 ps       59.6 ps
port skew at SS (sign-off)         36.5 ps       26.7 ps
placed cells                       66,816        62,422
utilization                        56.6%         55.8%
wire length                        488,909 um    479,825 um
power, workload run (estimate)     53.7 mW       53.7 mW
static IR drop at full load        1.66%         2.09% (VDD)
=================================  ============  ============

After the clock ECO every check of ``signoff run`` passed. The run still
said FAIL, only because the pending rows of the three misses that had now
passed had to go. With those rows removed, the run was repeated at commit
``1ca90c9`` and gave::

    SIGNOFF PASS giant_pip: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock is not applicable there because the clone lies outside the
project's folder. It passes on its own in the working tree. The worst IR drop moved to the register clock's
root buffer near (106, 46) um. It is 2.09% at full load against the limit of
2.4%, which is 3% at 1.25 times. Power and IR rest on the SRAMs'
typical-only view and are estimates.

Routing ECO for hold
--------------------

``make eco-route`` was tried a third time on run 11's database, this time
with one site of padding around each new cell. Detailed routing again
stopped on the same pin, 22 minutes in::

    [ERROR DRT-1231] Pin lane\[4\].u_lane.read_index\[8\]$_SDFFE_PP0P_/SE does not have access point

A probe of the database after the ECO's placement found no new cell within
3 um of that flop. The pin's net (``net8257``) was not among the nets whose
wires the ECO removes. So the cause is not the new cells' position, and the
padding was taken out again. The target stays out of ``make eco``, and the
clock ECO above has taken over its job on this run.
