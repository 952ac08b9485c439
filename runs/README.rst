giant-pip layout runs
=====================

giant_pip is a flat ASAP7 block with six lanes of two SRAMs each
(``fakeram_256x128`` for the page keys, ``fakeram_256x64`` for the page
information). The layout flow is OpenROAD-flow-scripts, configured in
``flow/config.mk`` and driven by ``flow/flow.mk``. Every run builds under
``build/flow``, with its databases after each stage in
``build/flow/results/asap7/giant_pip/<variant>``.

Running the flow
----------------

=============================  ==================================================
Target                         What it does
=============================  ==================================================
``make synth``                 Yosys synthesis at the slow corner
``make floorplan``             die, pins, SRAM columns, taps, M7 bands, grid
``make place``                 global placement, scan stitching, repair, legalizing
``make check-floorplan``       own check of the floorplan and the placed database
``make check-floorplan-test``  the check must refuse a rotated SRAM
``make place-report``          cells, area, slack at both corners, worst paths
``make place-image``           ``runs/place.png`` from the placed database
``make cts``                   clock tree, SRAM clocks, port register skew, repair
``make grt``                   global route alone, to judge congestion and timing
``make route``                 global and detailed route, filler cells
``make final``                 final database, netlist, SPEF, GDS
``make eco``                   setup and clock ECOs (VT swaps), GDS again
``make handoff``               GDS, LEF, Liberty by corner, netlist, SPEF, SDC
=============================  ==================================================

Each target calls ORFS's own make with eight threads, so a stage reruns
when its inputs change. A changed hook removes its stage's database first
and the run restarts there.

Runs
----

Slack is taken at the slow corner for setup and the fast corner for hold,
with 5% derates on cells and nets and 10% on the SRAMs. Runs 1 to 7 stop
after detailed placement (ideal clocks, placement parasitics). Runs 8 and 9
stop after the tree (propagated clocks, placement parasitics), as does
run 13, whose row is its variant ``rootgate3`` with the flow's own figures, and run 15, stopped in global route; run 8 was
stopped in repair and shows its figures before repair, as does run 10, and
run 9's overflow is that of a trial global route of its tree. Run 16's row is its variant ``rootgate5`` at global route, with the flow's own
figures. Runs 11, 12, 14 and 17 to 25 are routed (run 22 is a trial from
run 21's placement), and their figures are sign-off's, with extracted parasitics,
after the ECOs; its DRC count is the router's and the deck's markers outside
the rules that stock blocks break. Overflow is otherwise the
global placer's final density overflow and the share of tiles over capacity
in its routing estimate.

===  =========  ========  ========  =========  ============  ===  ===============
Run  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow      DRC  Cell area (um2)
===  =========  ========  ========  =========  ============  ===  ===============
1    placement  -107.4    -382.9    -9.3       0.10 / 0.87%  n/a  9,255 + 12,640
2    placement  -12.6     -41.6     -9.3       0.10 / 0.89%  n/a  9,245 + 12,640
3    placement  +7.3      0.0       -8.7       0.10 / 0.88%  n/a  9,108 + 12,640
4    placement  -55.4     -271.3    -9.4       0.10 / 0.85%  n/a  8,637 + 12,640
5    placement  +3.4      0.0       -9.4       0.10 / 0.56%  n/a  8,543 + 12,640
6    placement  +1.6      0.0       -9.4       0.10 / n/a    n/a  8,493 + 12,640
7    placement  +1.6      0.0       -9.4       0.10 / n/a    n/a  8,493 + 12,640
8    tree       -632      -52,600   n/a        n/a           n/a  n/a
9    tree       -13.9     -28.6     +7.0       0 / 0         n/a  9,945 + 12,640
10   tree       -333      -77,800   n/a        n/a           n/a  n/a
11   sign-off   +4.1      0.0       -4.5       0 / 0         0    10,022 + 12,640
12   sign-off   +5.8      0.0       +2.1       0 / 0         0    9,693 + 12,640
13   tree       -37.5     -2,860    +6.7       0 / 0         n/a  n/a
14   sign-off   +5.7      0.0       -1.4       0 / 0         0    9,458 + 12,640
15   tree       -142.1    -14,398   +11.8      n/a           n/a  n/a
16   route      -0.95     -2.7      n/a        0 / 0         n/a  n/a
17   sign-off   +5.3      0.0       +2.4       0 / 0         0    9,543 + 12,640
18   sign-off   +6.3      0.0       +2.4       0 / 0         0    9,600 + 12,640
19   sign-off   -2.6      -2.6      -0.6       0 / 0         0    9,608 + 12,640
20   sign-off   +1.3      0.0       +2.0       0 / 0         0    9,608 + 12,640
21   sign-off   +1.3      0.0       +2.0       0 / 0         0    9,608 + 12,640
22   sign-off   +5.1      0.0       +2.2       0 / 0         0    9,609 + 12,640
23   sign-off   +5.1      0.0       +2.2       0 / 0         0    9,609 + 12,640
24   sign-off   +5.7      0.0       +4.2       0 / 0         0    9,671 + 12,640
25   sign-off   +6.0      0.0       +3.7       0 / 0         0    9,701 + 12,640
===  =========  ========  ========  =========  ============  ===  ===============

The cell area is standard cells without taps, then the SRAMs. Runs 1 to 3
share one netlist and a core of 249.9 x 166.6 um (41,633 um2); run 4 has the
current RTL and a core of 246.2 x 164.2 um (40,423 um2), as has run 5.
Every core is 52.0% full at the floorplan and 52.2% to 52.6% after
placement. Runs 3 and 5 are the variant ``lvt``, with LVT cells allowed in
repair, which is now the flow's default.

Cell counts
-----------

=====================================  ========
Figure                                 Count
=====================================  ========
Cells after first synthesis            55,576
of which flip-flops                    12,913
of which clock gates (ICGx1)           269
of which synthesis buffers             3,759
Placed standard cells, run 1           57,196
Placed standard cells, run 2           57,087
Cells after synthesis, run 4           49,051
Placed standard cells, run 4           51,012
Placed standard cells, run 5           50,125
Placed standard cells, run 6           49,598
Placed standard cells, run 9 (placed)  49,945
Placed standard cells, run 11 (final)  66,816
of which hold buffers after the tree   9,292
=====================================  ========

The placed counts leave out taps, fill and decap. Every clock gate that the
RTL instantiates survives synthesis (269, then 279 in run 4), and every
flip-flop is a scan flop after the floorplan.

Choice of LANES
---------------

The first placement held 57,196 cells at six lanes, and the current RTL
places 49,598 (run 6). One lane costs about 7,200 cells (a lane's 5,164
synthesized cells and one merge node's 2,071, from synthesis of each unit
alone), so five lanes would place about 42,000 and seven about 57,000. Six lanes come
nearest 50,000, so ``LANES`` stays at 6, with twelve SRAMs.

Records
-------

``run1_first_placement.rst`` records the first placement, which an input
port path missed by 107 ps. ``run2_handshake_pins.rst`` records the move of
the handshake pins to the middle of their edges, which closed it.
``run3_lvt_swap.rst`` records what LVT cells add, and
``run4_rtl_update.rst`` the current RTL, which the 32-bit counter
``u_config.groups`` misses by 55 ps. ``run5_lvt_current_rtl.rst`` records
the move to RVT with LVT, which closes it, and ``run6_counter_split.rst``
the counters split at a registered carry. ``run7_supply_connect.rst`` records
the repair buffers' supply pins, which the own check found unconnected.
``run8_cascaded_gates.rst`` records the first clock tree, over cascaded
clock gates, whose gate enables missed by up to 632 ps, and
``run9_flat_gates.rst`` the tree over one level of gates.
``run10_root_idle_gate.rst`` records the idle gate put back at the root,
whose enable missed by 333 ps. ``run11_routed.rst`` records the routed
block, the setup ECO and the first full sign-off, and
``run12_clean_rebuild.rst`` the clean rebuild with a clock buffer for each
SRAM and the clock ECO, after which every sign-off check passed.
``run13_clock_structure.rst`` records where idle power goes and the clock
structures tried for the power ratios, with the root idle gate that meets
them at the tree (its RTL in ``run13_root_idle_gate.patch``).
``run14_closing.rst`` records the clean rebuild of commit ``10c4feb``, the
release 1.0 run. ``run15_leaf_place.rst`` records the first leaf buffer
script, which moved a branch buffer and was stopped.
``run16_root_gate_trial.rst`` records the root idle gate at the tree and at
global route (its RTL and hooks in ``run16_root_idle_gate.patch``).
``run17_closing.rst`` records the clean rebuild of commit ``cd900e9``, the
release 1.1 run. ``run18_closing.rst`` records the rebuild with the root idle
gate, the cause of run 17's port register spread and the ECO's port pass,
the release 1.2 run. ``run19_closing.rst`` records run 19, the rebuild with
the reset opening every gate and the idle gate's flops on a clock buffer of
their own, and run 20, which took run 19's routed stages through new ECO
passes to SIGNOFF PASS, the release 1.3 run. ``run21_clean_rebuild.rst``
records the clean rebuild of release 1.3 from a fresh clone, which repeated
runs 19 and 20 line for line, and ``run22_port_trial.rst`` the cause of the
stream port registers' spread and a trial of the port step's fix on run
21's placement. ``run23_closing.rst`` records the clean rebuild of commit
``9f25c43``, with that fix, from a fresh clone: SIGNOFF PASS, every own
check passing but the two probes, and the same figures as run 22. ``run24_core_reset.rst``
records the rebuild of commit ``ccb3496``, with the register block kept over
a core reset: SIGNOFF OPEN, the clock pin slew at TT missing on three pins of
one long leaf net, and every own check passing but the two probes. ``run25_leaf_split.rst``
records the rebuild of commit ``9ff2f24``, whose tree stage cuts leaf clock
nets wider than 60 um: SIGNOFF PASS, and every own check passing but the two
probes. ``probes_grid.rst`` records the probes' search of evenly shifted and
uneven layouts on the RTL of release 1.5, which gives the listed latency and
prune-time figures on unrelated page boundaries.

``route.png`` shows run 25: SRAMs in grey, cells in blue, M4 wires in
green and M5 in red.

``place.png`` shows run 6: SRAM obstructions in grey, cell outlines in
blue, the M7 bands hatched in orange.
