giant-pip integration notes
===========================

giant-pip is a flat ASAP7 block with twelve SRAM macros, timed at 1.125 GHz at SS with its register port on a separate 100 MHz clock. These notes are for the engineer who places it in the scan engine. What the block does at its ports is in the interface specification (giant-pip interface), and how it is built is in the design plan (giant-pip design plan).

Every figure below but the probes' comes from run 25, a clean rebuild of the flow inputs of commit ``9ff2f24`` from a fresh clone (run record "Run 25: leaf clock nets cut to 60 um"). Its own checks ran at commit ``a4dd5d6``, whose checks equal those of ``ba3950f``, and its sign-off ran on the sign-off inputs of commit ``ba3950f``. Run 25 builds the block from synthesis through routing, the ECOs and the hand-off views. Its RTL is that of run 24, and its flow adds one step to the tree stage, which cuts every leaf clock net whose flops span more than 60 um and drives each part from a copy of its leaf buffer, so its clock tree, routing and ECOs differ from those of the earlier runs. The figures are taken from its final database, the hand-off views it wrote, its sign-off report and the outputs of its own checks. The model comparison, the abstract check and the IR picture were made afterwards from that database and those views with the scripts of commit ``ba3950f``, which equal those of ``9ff2f24``. The few figures that could not be taken from run 25 are marked with the run that made them. Sign-off gives SIGNOFF PASS on run 25, but the block is not signed off. Two of the project's own checks, the latency and prune probes, miss and are listed under Known limits. Figures that rest on the SRAMs' typical-only Liberty view are estimates, and they are marked as such.

Outline and pins
----------------

The die is 250.56 x 168.48 um with its origin at the lower left. The core sits 2.16 um inside it on every side (246.24 x 164.16 um). Signal pins sit on the die edge, and all of them are 0.024 um wide and 0.192 um deep.

=====  =====  =================================================================================================  =======================
edge   layer  pins                                                                                               span along the edge
=====  =====  =================================================================================================  =======================
west   M4     ``idx_tdata[255:0]``, ``idx_tvalid``, ``idx_tlast``, ``idx_tready``                                y = 3.76 to 164.75 um
east   M4     ``skip_tdata[63:0]``, ``skip_tvalid``, ``skip_tlast``, ``skip_tready``                             y = 20.89 to 147.61 um
south  M5     ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``  x = 78.44 to 114.92 um
south  M5     ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``                         x = 120.35 to 130.19 um
south  M5     ``scan_in[15:0]`` and ``scan_out[15:0]``, spread along the edge                                    x = 9.90 to 240.68 um
=====  =====  =================================================================================================  =======================

The handshake pins of each stream (``tvalid``, ``tlast``, ``tready``) sit together at mid-height, near y = 84 um. The exact place of every pin is in the abstract (``giant_pip.lef``). Run 25's abstract has 259 pins on the west edge, 67 on the east and 115 on the south, and none on the north edge.

Clocks and port budgets
-----------------------

``clk`` is the core clock at 888 ps and ``reg_clk`` is the register-port clock at 10 ns, asynchronous to ``clk``. In scan shift the tester drives both at 100 MHz from one phase. Both clock pins are at the south middle, and each drives the block's own tree.

The port budgets of the specification count from the block's registers, not from its clock pin. Each budget is referred to a register whose clock arrives at the mean arrival over all registers of that clock, which is the insertion delay below (run 25, as written in its stand-alone SDC files).

=======  ==========  =======================  =====================================
clock    mode        mean arrival, SS / FF    budgets that count from it
=======  ==========  =======================  =====================================
clk      func        610.5 / 313.7 ps         index stream 360 ps, skip stream 420 ps
clk      shift       681.7 / 353.3 ps         scan pins 5 ns
reg_clk  func        113.6 / 57.9 ps          register port 5 ns
reg_clk  shift       113.6 / 57.9 ps          scan pins of chain 15, 5 ns
=======  ==========  =======================  =====================================

For example, an index beat launched by the DMA engine must reach the ``idx_tdata`` pins no later than 360 ps after the ``clk`` edge as the block's registers see it, which at SS is 610.5 + 360 = 970.5 ps after the edge at the ``clk`` pin, and the block keeps the other 528 ps of the cycle for itself. The stand-alone SDC files state these latencies beside the port delays. Sign-off's report of run 25 gives the same mean arrivals in function (610.5 ps at SS and 313.7 ps at FF on ``clk``, 113.6 and 57.9 ps on ``reg_clk``), but 610.5 ps on ``clk`` at SS in shift as well, where the shift SDC states 681.7 ps. The cause of that difference has not been traced. The timing models carry them as clock-tree paths, which the timer adds once the top level's clocks are propagated.

Resets and power-up
-------------------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are asynchronous and active low, and each enters a two-flop synchronizer in its own clock, so the clock of each must run during its reset.

At power-up both resets must be applied, and ``reg_rst_n`` must have been low for at least four ``reg_clk`` edges before ``rst_n`` rises. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles while ``clk`` runs. The configuration registers are unknown after power-up and keep their values over a later core reset. A core reset sets ``HOLD``, so the block holds ``idx_tready`` low until a ``COMMIT`` is performed after the reset, and the host reads ``HOLD`` to learn of one. Later resets of either domain, or of both, need no order.

The synchronized core reset opens every clock gate directly, so the flops behind the gates are clocked during the reset whatever the gates' enable flops hold at power-up. In the four-state reset simulation of run 25's final netlist (``make netlist-checks``), ``idx_tready`` and ``skip_tvalid`` are low from the third ``clk`` edge after ``rst_n`` falls at power-up, as the interface specification gives. Run 18's netlist, before that change, left ``skip_tvalid`` unknown on the third edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and 10 um apart on each rail, running north to south over the whole core (y = 2.15 to 166.33 um). ``VDD`` straps are centred at x = 9.16 + 10k um and ``VSS`` straps at x = 4.16 + 10k um. Below them an M8 mesh of the same width and pitch runs east to west, and via stacks step down to the M5 and M6 straps and the M1 and M2 rails.

The top level's bumps sit on a 50 um grid on each rail. IR analysis assumes ``VDD`` bumps at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at (50 + 50i, 50 + 50j) um from the die's lower-left corner, each feeding the two M9 straps of its rail under its 16 um pad. The feed points are listed in signoff/giant_pip.power.toml (``make power-sources`` writes them from the floorplan). A top level that moves the bump grid must repeat the IR analysis.

M8 and M9 are the block's own over the whole outline. The top level must not route signals on them over the block.

Reserved M7 bands
-----------------

A third of the M7 tracks over the block is left to the top level for the scan engine's buses that cross it. The block keeps 12 bands across the full height, each 6.848 um wide, every 20.48 um. Band k (k = 0 to 11) runs from x = 2.160 + 20.48k um to x = 9.008 + 20.48k um, so the first band starts at the west core edge and the last ends at x = 234.288 um. The flow keeps the block's M7 out of the bands (they are routing obstructions, and the grid's via stacks stay outside them), and the abstract has no M7 obstruction there. Between the bands the abstract obstructs M7, since the block's own M7 straps and signal wires lie there.

The bands run north to south, the preferred direction of M7.

Scan and test modes
-------------------

The block has 16 scan chains of SDFH scan flops, all on the rising edge. Chains 0 to 14 shift on ``clk`` and are 855 or 856 flops long in run 25. Chain 15 shifts on ``reg_clk`` and is 82 flops long. No chain mixes clocks. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and ``giant_pip.scan_chains`` lists every flop in shift order, with the inversions along each chain (``scan_out`` shows ``scan_in`` XOR the chain's parity after as many shift clocks as the chain has flops).

==========  =============  ===========  ====================================
mode        ``scan_mode``  ``scan_en``  clocks
==========  =============  ===========  ====================================
function    0              0            ``clk`` 888 ps, ``reg_clk`` 10 ns
scan shift  1              1            both at 10 ns from one tester phase
==========  =============  ===========  ====================================

With ``scan_mode`` high the reset pins reach the flops directly, so the tester controls the resets, and every clock gate is held open by ``scan_en``. Capture is not a signed-off mode. In function the scan inputs must be held low, and the scan outputs carry state that nothing samples.

Hand-off files
--------------

``make handoff`` builds every file into build/handoff from the final database after ``make eco``. It first runs the bench's gate-level power runs (``make power-activity``), then ``make handoff-views``, which can also be run on its own against any final database (``make handoff-views FLOW_RESULTS=... HANDOFF_ACTIVITY=... HANDOFF_DIR=...``). Run 25's log does not show how long the views took on their own, so no time is given here.

=========================  ==============================================================  ============================================================
file                       contents                                                        made by
=========================  ==============================================================  ============================================================
``giant_pip.gds``          layout, with the SRAMs' and cells' own layouts merged           ORFS's GDS step after the ECO, copied
``giant_pip.v``            final netlist                                                   ORFS, copied
``giant_pip.spef``         extracted parasitics of the routed nets                         ORFS, copied
``giant_pip.lef``          abstract: pins, supply straps as pins, obstructions             flow/handoff.tcl (write_abstract_lef, M7 and M9 rewritten)
``giant_pip_slow.lib``     timing model at SS (0.63 V, 100 C)                              flow/handoff.tcl (write_timing_model)
``giant_pip_fast.lib``     timing model at FF                                              flow/handoff.tcl (write_timing_model)
``giant_pip_func.sdc``     stand-alone constraints of functional mode                      scripts/handoff_sdc.tcl (write_sdc on constraints/func.sdc)
``giant_pip_shift.sdc``    stand-alone constraints of scan shift                           scripts/handoff_sdc.tcl (write_sdc on constraints/shift.sdc)
``giant_pip.scan_chains``  chains with their pins, clock, length and flops in shift order  scripts/scan_chains.tcl (``make scan-chains``)
``giant_pip.power.rpt``    power by group at full load, two-column and idle                scripts/handoff_power.tcl
``giant_pip.ir.rpt``       static IR drop per rail at full load and 1.25 times             scripts/ir_report.tcl
=========================  ==============================================================  ============================================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer over the whole outline. flow/handoff.tcl then cuts the M7 obstruction back to the stretches between the bands, which it finds as the M7 routing obstructions of the database, and takes the M9 obstruction off the supply straps so that the ``VDD`` and ``VSS`` pins stay reachable. Its first line names the script and the database. ``make check-lef`` passes on run 25's abstract, with 12 bands of 6.848 um that leave 33.4% of the core width open. It reads the written abstract and fails on any signal pin off its planned edge or layer, a supply pin off M9, an M9 obstruction over a strap, an M7 obstruction inside a band or a stretch between bands left open. It computes the bands from the floorplan settings in flow/config.mk (``FROZEN_CORE``, ``FLOORPLAN_MARGIN``, ``M7_BAND_PERIOD``) and the M7 pitch of the technology LEF, the same way flow/pdn.tcl lays them out. ``make check-lef-test`` shows it refusing an abstract with an M7 obstruction across the bands and ``idx_tdata[0]`` moved to the east edge (tests/cases/lef_band_blocked.sed).

The timing models are written one corner per OpenROAD session from the final database with its SPEF and the functional constraints, with ideal input slews and no input driver. The SDC files are what the timer holds after reading the project's constraints on the final database. The port delays there were set against a register at the mean clock arrival (``-reference_pin``), and scripts/handoff_sdc.tcl writes them as the plain budgets, with the latencies of the table above in a comment beside them. With the block's netlist, its SPEF and a propagated clock, that latency must be added to every input delay and taken off every output delay to time the ports as sign-off does. The files source nothing and name no path of the project.

Timing models against the block
-------------------------------

``make handoff-compare`` times four ports at each corner, once through the final block with its SPEF and once through the timing model in a one-instance top, with the hand-off SDC of functional mode and every port delay set to 0. Each arc is given from the clock edge at the block's clock pin, without the clock uncertainty. For an input it is the time after the edge by which data must have arrived (setup, negative when the data may come after the edge) or until which it must stay (hold), and for an output the arrival after the edge.

The two views are timed on the same terms. Both take a propagated clock from an ideal edge at the clock pin, because the model carries the tree's latency as clock-tree paths. The block is read without the SDC's driving cells and with ideal input slews, as the model was written. The block is timed without derates, which is how ``write_timing_model`` saw it, and again with the SDC's derates (5% on every delay, 10% on the SRAMs), which is how sign-off times it. Setup and the maximum clock-to-output matter at SS, and hold and the minimum clock-to-output at FF. Every path through an SRAM rests on the macros' typical-only Liberty view with 10% derates in place of a slow and a fast view, so its timing is an estimate.

``make handoff-compare`` on run 25's final database and its own timing models gave:

=============================  ======  ==========  ==========  =============  ===================  ===================
arc                            corner  block (ps)  model (ps)  model - block  block, derated (ps)  model optimistic by
=============================  ======  ==========  ==========  =============  ===================  ===================
idx_tdata[0] setup to clk      SS          -354.1      -354.1           +0.0               -321.5                 32.6
idx_tdata[0] hold to clk       SS           405.6       405.6           +0.0                440.0                 34.4
clk to skip_tdata[0], max      SS           736.7       753.0          +16.3                773.5                 20.5
clk to skip_tdata[0], min      SS           696.9       738.8          +41.9                662.1                 76.7
reg_wdata[0] setup to reg_clk  SS            21.8        21.8           +0.0                 29.5                  7.7
reg_wdata[0] hold to reg_clk   SS            15.6        15.6           +0.0                 23.9                  8.3
reg_clk to reg_rdata[0], max   SS           246.1       263.6          +17.5                258.5                  0.0
reg_clk to reg_rdata[0], min   SS           225.8       254.6          +28.8                214.5                 40.1
idx_tdata[0] setup to clk      FF          -191.3      -191.3           +0.0               -174.2                 17.1
idx_tdata[0] hold to clk       FF           223.1       223.1           +0.0                240.8                 17.7
clk to skip_tdata[0], max      FF           390.5       397.3           +6.8                410.0                 12.7
clk to skip_tdata[0], min      FF           374.2       395.2          +21.0                355.5                 39.7
reg_wdata[0] setup to reg_clk  FF             8.7         8.7           +0.0                 12.7                  4.0
reg_wdata[0] hold to reg_clk   FF            13.5        13.5           +0.0                 17.6                  4.1
reg_clk to reg_rdata[0], max   FF           121.8       129.3           +7.5                127.9                  0.0
reg_clk to reg_rdata[0], min   FF           115.0       128.4          +13.4                109.3                 19.1
=============================  ======  ==========  ==========  =============  ===================  ===================

The last column is how far the model is optimistic against the derated block. For the minimum clock-to-output a larger model value is the optimistic one, because the top level's hold checks assume the output changes no earlier than the model says.

Without derates the input arcs of the model agree with the block within 0.1 ps. The remaining differences have these causes:

- The model states each output net's own wire (4.70 fF on ``skip_tdata[0]``) as the pin's capacitance, although its tables already include that wire, so the timer loads the arc with about 10 fF instead of 5 fF. This makes the maximum clock-to-output of ``skip_tdata[0]`` 16.3 ps long at SS and 6.8 ps at FF (17.5 and 7.5 ps on ``reg_rdata[0]``), which is safe for setup.
- The model keeps one delay per arc and edge, taken from the latest path, so a minimum clock-to-output is the late tree latency and the late output edge. It is 28.8 to 41.9 ps later than the block's earliest path at SS and 13.4 to 21.0 ps at FF without derates.
- The model has no derates. The specification's 5% adds 33 to 34 ps to the stream input arcs at SS and 17 to 18 ps at FF.
- The first comparison, made on run 12 and not repeated (its 78.7 ps and 88.3 ps), timed the block with the SDC's BUFx2 driving cell on ``clk`` and on the data inputs, which the model leaves out by design. The top level's own clock driver and nets are timed in its own netlist.

A top level that times the block with these models must therefore add the last column as margin at the corner where the check is made. At FF that is 17.7 ps on the ``idx_tdata`` hold, 4.1 ps on the ``reg_wdata`` hold, 39.7 ps on the minimum clock-to-output of ``skip_tdata`` and 19.1 ps on that of ``reg_rdata``. At SS it is 32.6 ps on the ``idx_tdata`` setup, 7.7 ps on the ``reg_wdata`` setup and 20.5 ps on the maximum clock-to-output of ``skip_tdata``. The ``clk`` margins are close to run 20's (32.1 ps setup at SS, 17.5 ps hold at FF), although run 25's clock tree puts the mean arrival they are derated over 16.6 ps later (610.5 ps at SS against 593.9 ps). These figures come from one bit of each bus, and the other bits have not been compared.

Power and IR drop
-----------------

``make handoff-power`` gives the power of the final netlist at the typical corner (TT, 0.7 V) with its SPEF, for the bench's three gate-level runs over their power windows: the six-lane workload (full load), the two-column run at the same row-group cadence, and the idle run with the clock running and no row group. The VCD files come from ``make power-activity``. The clock network is traced from both clock pins through buffers, inverters and clock gates. Run 25's report (``giant_pip.power.rpt``) gave, in mW:

================  =========  =========  ==========  =====
group             instances  full load  two-column  idle
================  =========  =========  ==========  =====
clock network     1,223      2.917      1.390       0.285
registers         12,918     4.365      1.911       0.303
logic             48,356     3.948      1.446       0.014
SRAMs (estimate)  12         17.291     6.901       1.547
total (estimate)  62,509     28.521     11.649      2.149
================  =========  =========  ==========  =====

Standard cells alone draw 11.230, 4.748 and 0.602 mW, so idle is 5.4% and two-column 42.3% of full load, against the specification's 15% and 45%. Run 18 gave 5.2% and 42.2%, and run 17, before the root idle gate, 18.3% and 49.6%.

``make handoff-ir`` solves the static drop of each rail with OpenROAD's ``analyze_power_grid`` (scripts/ir_report.tcl). It runs in two sessions. The first reads the Liberty, the SPEF and the full-load VCD and writes every instance's power, and the grid resistance that flow/set_rc.tcl gives (the platform's values, with M8 and M9 added because the platform gives them none, PSM-0021). The second reads the database alone, sets those resistances on the layers and the powers on the instances with ``psm::set_inst_power``, and solves. The split is needed because the solver books the STA power of every instance that has a Liberty cell and adds the set power on top of it, while its log reports only the set power. Each SRAM gets 4 mW (256x128) or 2.5 mW (256x64) on top of its Liberty power, the specification's full-rate figures. The rails are fed at the 30 ``VDD`` and 27 ``VSS`` M9 feed points of the bumps above, each a square as wide as the strap. For 1.25 times full load every instance's power is scaled by 1.25 and the grid is solved again. The script fails when the worst drop of either rail does not grow by 1.25 times within 1%. ``make handoff-ir-test`` shows the solve step refusing a power table that names an instance the database lacks.

Run 25's report (``giant_pip.ir.rpt``) gave, as estimates because they rest on the SRAMs' typical-only view and full-rate figures:

==========================================  ======
full load                                   mW
==========================================  ======
standard cells                              11.23
SRAMs' Liberty power                        17.29
SRAMs' full-rate figure, 6 x 4 + 6 x 2.5    39.00
total, booked as 96.46 mA at 0.7 V          67.52
==========================================  ======

=====  ======  ========  =======  =======  ========================================================
rail   load    worst mV  worst %  mean mV  worst place (x, y in um, layer)
=====  ======  ========  =======  =======  ========================================================
VDD    1.0     12.19     1.74     4.94     106.002, 45.630, M1 (delaybuf_57_clk)
VSS    1.0     13.44     1.92     6.44     30.500, 22.944, M1 (lane[1].u_lane.u_sram_page.u_macro)
VDD    1.25    15.24     2.18     6.17     106.002, 45.630, M1 (delaybuf_57_clk)
VSS    1.25    16.79     2.40     8.05     30.500, 22.944, M1 (lane[1].u_lane.u_sram_page.u_macro)
=====  ======  ========  =======  =======  ========================================================

The drop grows by 1.2500 times on ``VDD`` and 1.2499 times on ``VSS`` for 1.25 times the load. Both rails meet the specification's limit of a drop under 3% at 1.25 times full load, ``VSS`` with 0.60% to spare. Run 20 gave 2.18% and 2.46%, both at the root buffer of the ``clk`` tree (``clkbuf_0_clk_regs``). In run 18 ``VSS`` had 2.95%, at a clock delay buffer 4 um east of that buffer's pin.

.. image:: ir_map.png
   :width: 510

The picture (``make ir-map``, scripts/ir_map.py, drawn from run 25's voltage files) shows the drop at 1.25 times full load at every cell supply pin, ``VDD`` on the left and ``VSS`` on the right, on one scale from blue (0 mV) to red (16.79 mV, the worst of both rails). The SRAMs are grey, except for the one supply point that the solver gives each macro. ``VSS`` drops more than ``VDD`` over most of the core, most of all in the south-west corner (13.4 mV on average over the pins below x = 40 um and y = 50 um), where the map turns orange. The worst ``VSS`` pin, and the worst of both rails, is the supply point of lane 1's page SRAM (``lane[1].u_lane.u_sram_page.u_macro``), a red dot inside the south-west macro. Lane 3's page SRAM follows at 16.53 mV on ``VSS``. The worst ``VDD`` pin belongs to a delay buffer of the ``clk`` tree (``delaybuf_57_clk``), on the short red streak along the north edge of lane 3's page SRAM, near the middle of the south half.

Sign-off's IR check of run 25 gave 8.43 mV (1.20%) on ``VDD`` at lane 0's page SRAM and 11.5 mV (1.65%) on ``VSS`` at lane 1's page SRAM, the hand-off report's worst ``VSS`` node, for 53.10 mW, against its limit of 2.4%. The two analyses define full load differently. Sign-off averages the activity of its own gate-level run over the whole 22.14 us workload test, configuration and drain included, which in run 25 gives 5.47 mW of standard cells and 8.63 mW of SRAM Liberty power (53.10 mW less its 47.63 mW of SRAM power, and that less the 39.00 mW of full-rate figures). The hand-off report takes the bench's power window of the workload (11.77 to 19.74 us), where all six lanes run, which gives 11.23 and 17.29 mW. Both add the same 39.00 mW of SRAM full-rate figures. We keep the power window, because the grid has to carry the block at its steady full rate. Solved with sign-off's own instance powers, the hand-off setup gave 14.12 mV on ``VDD`` and 12.97 mV on ``VSS`` in run 12, 3.6% and 4.6% below sign-off's run 12 figures. The rest of that difference is expected from the M8 and M9 sheet resistance, which flow/set_rc.tcl sets to 0.336 and 0.356 ohm per square where sign-off uses 0.401. This solve was repeated on none of runs 14, 17, 18, 20, 23, 24 and 25, so these run 12 figures could not be refreshed.

The first hand-off figures, made on run 12 and superseded (31.77 mV, 4.54% at full load), counted the cells' STA power twice, once from the solver itself and once in the set powers, and 39.00 mW of SRAM figure once. That is why they grew only 1.14 times for 1.25 times the set power.

Sign-off
--------

The block is not signed off, because two of the project's own checks miss their targets (Known limits, below). The ``signoff`` command gives SIGNOFF PASS on run 25, with 30 checks passed and four that do not apply to the block. Every path meets setup and hold in both modes at SS, TT and FF (worst setup slack +6.0 ps at SS, worst hold slack +3.7 ps at FF and +17.3 ps at SS), and the electrical checks pass. Clock slew at TT is 46.4 ps at worst, and none of the 12,918 register clock pins is over the specification's 60 ps. The stream port registers lie within 20.6 ps of sign-off's mean ``clk`` arrival at SS, 17.1 ps at TT and 15.0 ps at FF, against 44.4 ps (none of 550 over). The record check passes against the figures that ``signoff run --record`` wrote for run 25.

Known limits
------------

Of the project's own checks in run 25, the scan shift, ``make netlist-checks`` (the four-state reset runs, clock gating, threshold-voltage share and SRAM enables), the power ratios, the clock report, the power sources and the first-beat sweep pass, and the two probes miss. ``make clock-report`` puts the stream port registers from -22.2 to +14.3 ps of its mean ``clk`` arrival (622.3 ps) at SS and from -14.2 to +15.1 ps of its mean (319.2 ps) at FF, against a limit of 30 ps. The probes miss as below.

- Latency probe. ``make latency-probe`` finds a range 65 cycles after its closing read, against the 16-cycle limit, with no lane stalled, at six lanes (``TREE`` = 0x100, 11 pages of 24 rows every 27 rows, lane ``l`` starting ``4l`` rows after lane 0, every page passing) and at seven lanes (0x400, 9 pages of 22 rows every 24, ``3l``). At four and five lanes the worst figures are 46 cycles (0x010, 12 pages of 23 rows every 25, ``5l``) and 47 cycles (0x040, 9 pages of 28 rows every 33, ``7l``). In all four every node intersects but the root, which unites. These are the worst of a search over every layout of 2 to 18 evenly shifted pages of 1 to 40 rows with gaps of 0 to 8 rows under five trees, and of random and uneven layouts, so the true worst can be higher. The tree passes one token a cycle for the union of the lanes' page boundaries, so the tokens that the lane queues, node queues and head registers hold without a lane stalling wait ahead of the last ranges.
- Prune probe. ``make prune-probe`` takes 1,810 cycles, against a limit under 300, for seven lanes of 256 passing one-row pages every 20 rows with lane ``l`` at row ``3l`` under union, and 1,038, 1,296 and 1,552 cycles at four, five and six lanes. On unrelated page boundaries the prune time is set by the lanes' pages and not by the number of ranges, because the root takes one token a cycle and each page that ends where no other lane's page ends costs one. The same pages under a tree whose root intersects two sides that never share a row give no range, and take 1,037, 1,295, 1,551 and 1,809 cycles.

Both probes ran on the RTL of release 1.5 at commit ``4e4062f`` (run record "Probes on unrelated page boundaries: the grid search"). Where the lanes share their page boundaries, both rules hold, and sign-off's bench takes 272 cycles over the workload's layout in run 25. The interface specification states when lanes stall.

Idle power is 5.4% of full load and two-column power 42.3% of six-column in run 25's ``make power-ratios`` (estimates), against 15% and 45%. Run 25's hand-off IR report gives 2.18% on ``VDD`` and 2.40% on ``VSS`` at 1.25 times full load, taking full load over the workload's steady window (67.52 mW with 39 mW of SRAM full-rate figures added to their Liberty power), against a limit under 3%. Sign-off averages the whole workload run (53.1 mW) and gives 1.65% at full load against 2.4%. All of these figures are estimates.
