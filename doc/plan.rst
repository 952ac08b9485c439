giant-pip design plan
=====================

giant-pip is the page-index range pruner of one scan engine. For each row group it is loaded with the page index of up to six columns, tests every page of every column against that column's predicate terms, turns the passing pages into row ranges, combines the columns as the predicate tree says, and sends the surviving row ranges to the reader as a skip list. It is one flat block in ASAP7, timed at 1.125 GHz at SS (0.63 V, 100 C), with a register port on its own 100 MHz clock. What the block does at its ports is in the interface specification (doc/interface.rst). This page explains how it is built and why.

The size parameter ``LANES`` is the number of column lanes. It is accepted from 4 to 7 and built at 6, so the block holds twelve SRAM macros.

Data flow
---------

=====================  =========  ==============================================================
unit                   count      job
=====================  =========  ==============================================================
``pip_loader``         1          takes index beats, writes one page of one lane per beat, starts the prune on ``idx_tlast``
``pip_lane``           LANES      reads its SRAMs one page per cycle, evaluates four terms, turns pages into tokens, queues them
``pip_term_eval``      LANES      the lane's comparators, with precomputation on the high halves
``pip_merge_node``     LANES - 1  intersects or unions two token streams, or passes one of them
``pip_skip_writer``    1          turns the root's tokens into maximal ranges and drives the skip-list stream
``pip_token_fifo``     per queue  token queue with tail merge
``pip_reg_port``       1          ``reg_clk`` side of the register port
``pip_config``         1          register file, commit and hold, counters, the configuration bus to the lanes
wrappers                          ``pip_sram_key`` (256x128), ``pip_sram_page`` (256x64), ``pip_clock_gate``, ``pip_sync``
=====================  =========  ==============================================================

A row group arrives as index beats, one page of one column each. The loader registers the beat and the target lane registers it again, so the 256-bit write bus toggles only into the lane that is written. The lane writes the keys into its 256x128 and the row information into its 256x64 in the same cycle. When the beat with ``idx_tlast`` has been written, every enabled lane reads its pages in order, one per cycle, evaluates them and sends one token per page into its queue. The merge nodes combine the lanes' token streams two at a time, and the skip writer turns the root's stream into ranges.

Token streams
-------------

Columns have different page boundaries, so one lane can be far ahead of another in rows, and a node must never wait for a range of one column to close before it can decide the other. We therefore pass the row line itself down the tree rather than closed ranges. A token ``{start, end, pass}`` says that the rows from the previous token's end up to ``start`` are out, and the rows from ``start`` to ``end`` are in when ``pass`` is set and out when it is not. Each page with rows gives one token, and each row group's stream ends with an end token whose ``end`` is infinite. Every token's end is the stream's frontier, and because frontier and ranges travel in the same registers in order, no frontier can ever overtake a range that is still queued.

A node holds one head token from each input. It forms one output token covering the rows from its position up to ``m``, the smaller of the two heads' ends, and pops the head or heads that end at ``m``. For an intersection the output passes when both heads pass and their in-parts overlap, and starts at the later of the two starts. For a union it passes when either head's in-part starts before ``m``, and starts at the earlier one. A head that stays has its start moved up to ``m`` if it started before, so the next token never reaches back before rows already sent. Left and right pass one input and discard the other's tokens, and the node sends its end token only when both inputs have ended, so every queue is empty between row groups. The compare-and-advance needs five 33-bit compares of the two heads, all in parallel, and a small select, so it fits in one cycle from head registers to head registers.

For example, with L0 passing ``[20,30)``, ``[40,50)``, ``[60,70)``, ``[80,90)`` and L1 failing rows 0 to 80 and passing from 80 to 1000, an intersect node receives L0's eight tokens and L1's tokens ``[0,20)`` out, ``[20,80)`` out and ``[80,1000)`` in. It sends out tokens for rows up to 80 and then ``[80,90)`` in, whatever the queues' fill, because the node only ever looks at the two heads.

Every queue merges an incoming token into its tail entry when that entry is not the one being read (two or more entries held). An out token is replaced by whatever follows it, and an in token absorbs a following in token that starts where it ends. So a stalled stream collapses into a few long tokens instead of filling its queue, and when nothing stalls every page still reaches the next node at once. A queue that is read every cycle never holds two entries, so the node's head registers also absorb the next token of their queue when both pass and the next starts where the head ends. A passing run then moves up the tree as one token. With every page passing and each lane's pages touching, the six lanes' tokens collapse as fast as the root falls behind, and a row group takes about 256 cycles plus the pipeline. Passing pages with gaps between them cannot merge, so on unrelated boundaries the root takes one token a cycle for every page that ends where no other lane's page ends. Ranges then wait behind the tokens that the queues hold, and a row group can take about 256 cycles per lane. The interface specification gives the figures.

The skip writer keeps one open range. An in token that starts where the open range ends extends it, and any other token closes it. The ranges on ``skip_tdata`` are therefore sorted, disjoint and maximal, and the same row sets always give the same skip list, whatever the back-pressure. The end token closes the open range and adds the end beat.

Lane
----

A lane's term evaluator compares the page's minimum key with a per-term constant A and its maximum key with a per-term constant B. Equal, less, greater, between and their inclusive forms all map onto the two unsigned 64-bit compares and two 3-bit masks (interface specification, Page predicate). The four terms' eight 64-bit constants sit in registers inside the lane next to the comparators they feed, behind their own clock gates, so no constant crosses the die.

The compare uses precomputation. The first stage compares the high 32 bits of all eight pairs. The page's low halves are loaded into the second stage only when some enabled compare's high halves are equal on that side, through their own clock gate, and otherwise hold. With real key distributions the high halves decide nearly every page, so the 32-bit low comparators and their registers rarely switch.

A lane reads its key SRAM only when one of its terms is a compare, and its page SRAM whenever it has pages to evaluate. A lane issues a read only while its queue has room for every page in flight and the end token, so a stall never drops a page.

Pipeline and latency
--------------------

``E0`` is the edge that accepts the beat with ``idx_tlast``.

==========================================================  ==============
stage                                                       edge or cycles
==========================================================  ==============
loader register holds the beat                              E0
lane write register                                         E0 + 1
SRAM write of the last page                                 E0 + 2
read of page ``i``                                          E0 + 3 + i
high-half compares, low halves held or loaded               1
low-half compares, terms, lane result, range end sum        1
token written into the lane queue                           1
lane queue to head register of the first node               1
three merge levels, head to queue, queue to next head       6
skip writer head, range closed into the output queue        1
output register, ``skip_tvalid``                            1
total from the closing read to ``skip_tvalid``              12, budget 16
==========================================================  ==============

A six-lane row group of 256 pages, every page passing, reads its last page at ``E0 + 258``. The end tokens follow one cycle behind the last page, and the end beat leaves about 13 cycles later, so the prune takes about 272 cycles from ``E0`` to the acceptance of the end beat, against the limit of 300. The bench prints this as ``FIGURE prune_cycles N`` in its workload run and asserts the 16-cycle bound for every range against the closing-read rule.

Memories
--------

=====================  ==================================  ========  ========================================  ======
macro                  use                                 per lane  read                                      write
=====================  ==================================  ========  ========================================  ======
fakeram_256x128        minimum and maximum keys            1         prune, only when a compare term is on     load
fakeram_256x64         first row, row count, null count    1         prune                                     load
=====================  ==================================  ========  ========================================  ======

The enables follow a known access schedule. ``ce_in`` is high only in a cycle that writes a loaded page or reads a page whose data the evaluator consumes. The platform's simulation models OR each write into the old word and start as X, so the project keeps its own models of both macros (tb/models) in which a write replaces the word and ``rd_out`` goes X after a cycle without ``ce_in``. Everything that looks at ``rd_out`` is qualified by the read's valid bit. The macros have a typical-only Liberty view (218 ps clock to output, 50 ps setup and hold), so sign-off derates them by 10%, and every figure that rests on them is an estimate.

Register port and clock crossing
--------------------------------

Every ``reg_`` input is captured by ``reg_clk`` port registers, which is what the 5 ns budget times, and ``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops. The request is registered twice in ``reg_clk``, in its port register and in ``req_held``, which forwards it, and only ``req_held`` crosses into ``clk``, through a two-flop synchronizer. The registered fields are held by the host until the acknowledge returns, and the core samples them once, in the first cycle it sees the request. They have been stable for at least two ``clk`` cycles by then, and their paths are bounded by a maximum delay of one ``clk`` period. The acknowledge is a level that crosses back through a two-flop synchronizer, and the read data is held in ``clk`` registers while the acknowledge is high and loaded into ``reg_rdata`` on the edge where the synchronized acknowledge rises. Every register lives in ``clk``. The ``reg_clk`` side forwards a request only until its acknowledge arrives, and forwards a new one only once the core's acknowledge is low again. The host's own handshake then runs against ``reg_ack``, which the ``reg_clk`` side holds until ``reg_req`` falls and the core is idle, so the core never acknowledges an access that the host has already finished.

The core's side of the handshake (the request synchronizer, the pending access and the acknowledge) has no reset and clears only when the request falls, and the three lane steps, which have no reset either, run out on their own. A core reset therefore neither cancels nor repeats an access. The core performs nothing while it is in reset, so an access that it has seen is performed exactly once, before the reset takes effect or after its release, and a lane window access that is already on the configuration bus runs to its end during the reset. This is what keeps the read data still from the acknowledge until ``reg_rdata`` has taken it. If the core cleared its side, it would perform the access again after the reset and could reload the read data under an acknowledge that is already crossing, and a repeated ``COMMIT`` would clear the ``HOLD`` that the reset set.

A configuration write sets ``HOLD`` as soon as the core sees it and then waits for the row groups to drain. Setting ``HOLD`` first is what lets the write complete under a stream that offers row groups back to back.

The configuration registers (``ENABLE``, ``TREE`` and each lane's controls and constants) have no reset, so a core reset keeps what the host wrote. The reset sets ``HOLD``, and ``HOLD`` stays set until a ``COMMIT`` is performed after the release. A row group is therefore pruned only against a configuration that the host wrote in full and then committed, whatever point of the host's writes the reset meets. At power-up the configuration is unknown, and the stream waits for the host's first ``COMMIT``. After a core reset the host reads ``HOLD`` and writes ``COMMIT`` again if it is set.

A configuration write enables the idle gate and the target lane's gate for the cycles it needs, because between row groups both are closed and the write would otherwise be lost.

Resets
------

Each reset pin passes through a two-flop synchronizer in its own domain, and ``scan_mode`` selects the pin directly so that the tester controls the reset. Every clock gate's enable includes its domain's reset, so a synchronous reset reaches the flops behind a closed gate.

The core reset takes effect at the latest on the third ``clk`` edge after ``rst_n`` falls: up to two edges through the synchronizer and one edge at which the flops see it. Every pipeline of the stream is cleared in that one edge, because its control registers have a synchronous reset. The synchronized reset also opens the idle gate directly, not only through its enable flop, so the registers behind the gates clear on the same edge as the free ones. This matters at power-up, when the enable flop is unknown until the reset reaches it. Through the flop alone the gate opened one edge late, and run 18's four-state netlist run showed ``skip_tvalid`` unknown on the third edge. We ask for 8 cycles, which leaves room for a pin that falls just after an edge.

At power-up the core's side of the handshake is unknown until the register-port reset has cleared ``req_held`` on the third ``reg_clk`` edge and the low request has passed the synchronizer, three ``clk`` edges later, and a lane step left over from power-up runs out within three more. The interface therefore asks for ``reg_rst_n`` to be low for four ``reg_clk`` edges before ``rst_n`` rises, which leaves one ``reg_clk`` period for those ``clk`` edges. A leftover lane step can only write a lane's configuration, which is unknown at power-up anyway.

The register-port reset must also cancel an access that waits in the core. It takes effect on the ``reg_clk`` side within three ``reg_clk`` edges and clears the registered request. The request's fall reaches the core within three ``clk`` cycles (under 3 ns), and the core drops its acknowledge in the next cycle, well inside one more ``reg_clk`` cycle. The acknowledge synchronizer is held in reset meanwhile, so by the fifth ``reg_clk`` edge the core is idle and no stale acknowledge can reach the host. We ask for 8 ``reg_clk`` cycles.

Clocks, gating and modes
------------------------

``clk`` has an 888 ps period in the SDC (1.126 GHz, a hair faster than asked) with 27 ps setup and 8 ps hold uncertainty. ``reg_clk`` is 10 ns and asynchronous to ``clk``. In scan shift both clock pins are driven at 100 MHz by the tester.

=====  ===========  =========  ======  =======
mode   scan_mode    scan_en    clk     reg_clk
=====  ===========  =========  ======  =======
func   0            0          888 ps  10 ns
shift  1            1          10 ns   10 ns
=====  ===========  =========  ======  =======

Capture is not a signed-off mode.

One idle gate at the root of the core's tree stops the whole core when no row group is loading, pruning or draining and no register access is in flight. The register block, the reset synchronizers, the wake-up flop on ``idx_tvalid``, ``idx_tready`` and the idle gate's enable flop stay on a free branch. An always-clocked flop samples ``idx_tvalid`` and opens the idle gate, and ``idx_tready`` rises a cycle later, so a beat is never offered to a stopped loader. Each lane has one lane gate, enabled while the lane is written, prunes, holds tokens or is accessed. Register groups with their own enable (constants, the precomputation low halves, queue entries, the loader's beat registers) sit behind leaf gates. Every gate is a ``pip_clock_gate`` mapped to the ASAP7 ICG, with ``scan_en`` on its test enable. Only the configuration block, the register port and the synchronizers are ungated, so well over 88% of the flops sit behind a gate.

The gates form two levels. The idle gate takes ``clk``, and every other gate takes the idle gate's output ``clk_core``. Below the idle gate no gate drives another: a leaf gate ANDs its lane gate's enable into its own (a constant word's gate is enabled by its lane's terms and the word's write strobe together), which gives the same edges in every cycle. So in an idle cycle only the free branch and the wire to the idle gate switch.

A gate's enable is checked at the gate's own clock pin, which lies the depth of the tree below it earlier than the flops that launch the enable. At the root that depth is most of the tree (about 620 ps at SS), which leaves about 200 ps of the period for the enable path. So the idle gate's enable comes from one flop, ``core_enable_early``, ORed only with the synchronized reset, and the request is registered into it: an OR of ``rst``, ``wake``, ``idx_tready``, the loader's ``loading``, ``pruning`` and ``draining`` and the configuration block's ``config_busy``. The gate therefore follows its request one cycle late, and every request that needs an edge rises a cycle ahead of that edge. A beat is accepted only once ``wake`` has raised ``idx_tready`` a cycle after ``idx_tvalid``, ``loading`` hands over to ``pruning`` and ``draining`` in the same cycle, and a register access asks for the clock from the cycle it is pending, one cycle before its first lane step. The gate stays open one cycle after the request falls, which costs nothing else. The flop, the core reset synchronizer and the cells between them and the gate's enable (the scan mux, the OR and their buffers) are placed beside the gate before the tree, with the gate where the tree builder moves it, at the middle of its sinks' bounding box (``flow/pre_cts.tcl``). After the tree the three flops are placed beside the gate again and share a clock buffer of their own, fed from the free branch two levels above the enable flop's leaf (``flow/post_cts_hang.tcl``). Their clock then comes about one buffer level ahead of the other free flops, which splits the period between the enable check at the gate and the request into the flop. Trials on run 18's placement and run 19's first tree show why. Slacks are at SS after the repair at the tree, except run 18's, which are final:

=================================================  ================  ==========================
Flops' clock                                       enable check      request into the flop
=================================================  ================  ==========================
free leaf net, far from its driver (run 18)        +51 ps            +220 ps, 102 ps slew at TT
the gate's own clock net                           not the worst     -102 ps
own buffer, one level above the leaf               +1 ps             +214 ps
own buffer, two levels above, cells left behind    -48 ps (reset)    +292 ps
the same, cells beside the gate (runs 19 and 20)   -2.1, met later   +292 ps, 45 ps slew at TT
=================================================  ================  ==========================

``make first-beat`` offers a one-beat row group against a configuration write in each phase of ``reg_clk`` and fails if an edge is lost.

The same depth rules out an enable taken straight from an input port. The loader's beat registers take ``idx_tdata`` on every edge while ``idx_tready`` is high, so their gate's enable is a flop output. Data taken in a cycle without ``idx_tvalid`` is never used, because a lane copies the beat registers only on the edge after an accepted beat (``wr_hit``). With ``idx_tvalid`` in that enable, the 360 ps input budget, counted from the port registers' mean arrival, met the gate a tree's depth earlier and missed by 58 ps at global route (run 13, variant ``rootgate3``).

We tried three other arrangements. With every gate in cascade the tree had three gate levels, the flops sat about 880 ps below the pin at SS, and the idle gate's enable missed its setup check by 630 ps, because its clock arrived 740 ps before that of the flops that launch it (run 8). Run 10 put the idle gate at the root with an enable built from state across the block, which missed by 330 ps. With every gate at one level on ``clk`` (release 1.1, run 17) the enables close, but the trunk to all 279 gates runs while the block is idle, and the tree builder delays the shallow branches with buffers above the gates to balance the deep ones: free clock buffers and delay buffers drew 1.56 of idle's 1.99 mW, and idle came to 18.3% of full load. Cloning every gate down to 32 flops (run 13, variant ``clone``) gave each gate the same short tree, but the trunk then reached 484 gates, and idle power rose by a third.

Clock plan
~~~~~~~~~~

=====================================  ==========================================================
item                                   plan
=====================================  ==========================================================
gate levels                            two, the idle gate on ``clk`` at the root and every other gate on ``clk_core``
ungated flops                          configuration block, register port, synchronizers, ``wake``, ``idx_tready``, ``core_enable_early``
insertion delay to registers at SS     under 700 ps, mean about 615 ps (run 18; run 23: 686 ps, mean 606 ps)
skew over registers                    about 140 ps at SS (run 18; run 23: 139 ps), set by the gates' own trees
stream port registers                  within 30 ps of the mean arrival at SS (interface budget)
clock pin slew                         60 ps at TT (sign-off), built for 70 ps at SS
buffers                                BUFx4, BUFx8 and BUFx12, RVT, clusters of 20 flops within 40 um
SRAM clock pins                        a BUFx8 each, hung one level above the nearest leaf
leaf buffers                           within 10 um of the centre of their flops, since leaf nets route on M2 and M3
layers and rules                       estimated on M5; the root nets get the builder's double spacing
=====================================  ==========================================================

``make clock-report`` prints the insertion delay and skew at SS and FF, one corner a session, and fails on a port register outside the 30 ps. In run 23 the clock pins switch in at most 44.3 ps at TT, and the registers lie 546.5 to 685.6 ps below the pin at SS. The port registers lie from -28.5 to +18.5 ps of the mean at SS and from -14.0 to +16.9 ps at FF, inside the 30 ps (runs 20 and 21, before the port step's branch fix below, had -36.3 to +38.3 ps at SS).

The tree is balanced across gated and free branches, and the port registers of both streams stay within 30 ps of the mean clock arrival. The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops that feed them, so their clock pins are taken off before the tree is built and hung afterwards on their lane's tree, at the level of the branch net above the leaf nearest the pin (``flow/post_cts_hang.tcl``). Each SRAM has a clock buffer of its own, placed by that branch's driver and fed from the net above it, because a macro's clock pin (25 fF) and its wire on the branch net itself slowed every leaf below it (run 11 missed the clock slew limit and hold there). A stream port register more than 25 ps early at SS then gets a clock buffer of its own (``flow/port_skew.tcl``). For one more than 25 ps late, its leaf buffer is fed from the net one level higher, which takes one buffer's delay off the whole leaf. A raised leaf whose port registers then come out early goes back, and the registers that were late on it get a buffer of their own fed from the leaf's input net. A buffer of its own for every late register instead loaded one writer branch with 175 buffers (142 ps of slew, run 16). A branch buffer (BUFx8 or BUFx10) on a late port register's path that switches slower than 70 ps at SS goes up to BUFx12, before the rounds and again after them, since the rounds' own buffers load its net too (run 21's placement: 67 ps before the rounds, 98 ps after, with 178 registers late below it). The loader's write registers are the only registers behind the beat gate, on a short and lightly loaded branch that the extracted wires make about 12 ps faster against the mean than the placement estimate shows (run 20: -23.6 ps at the tree, -36.3 ps routed). So when a gated branch holds port registers alone and its earliest one is more than half the 25 ps early, its root buffer is cut to BUFx4 (run 22: the write registers at -9.1 ps at the tree). The timing repair that follows must leave the tree as built, so every clock net driver is ``dont_touch`` while it runs (``flow/clock_cells.tcl``). In run 17 the repair swapped five trunk buffers to LVT after the port step, which moved the mean arrival 34 ps and left the port registers up to 53 ps from it.

The global router keeps only the non-leaf clock nets on M4 to M7, so a leaf net runs on M2 and M3 like a signal. The tree builder left some leaf buffers tens of microns from their flops (lane 4's constant word leaves, about 50 um), and those leaves broke the clock slew limit in run 14. After the tree, a leaf buffer more than 10 um from the centre of its flops moves there (``flow/leaf_place.tcl``), so the longer wire lies on the net above it, on the clock layers. The builder's clusters can also come out far wider than the 40 um asked of it (run 24: 20 flops of three merge nodes over 111 um under one buffer, 64 ps of slew at TT). So before that move a leaf net whose flops span more than 60 um (half perimeter) is cut at the widest gap along its longer side, and each part beyond the first gets a copy of the leaf buffer fed from the same net, which keeps the tree's depth (``flow/leaf_split.tcl``).

The last setup violations are fixed on the routed database (``make eco``): ``flow/eco.tcl`` swaps RVT cells on the paths short of setup to their LVT twins, which share their footprint, so no wire moves. Then ``flow/eco_clock.tcl`` swaps the clock driver of any leaf that switches slower than 55 ps at TT to LVT. At SS with the extracted wires, a stream port register more than 20 ps later than the mean arrival gets its leaf's clock driver swapped to LVT, and the driver one level up in the next round if it is still late, for up to three rounds. A round's swap that leaves a port register more than 20 ps early is taken back. When a round costs setup, each of its swaps is tried alone and only those that cost setup go back (run 20 took back a whole round for the writer branch's swap, and with it the loader branch's). Last it swaps the clock driver of any register or SRAM that captures a path within 2 ps of hold to LVT. An earlier capture edge fixes hold without a new cell. LVT cells left on paths that are still short then go back to RVT, and any swap that costs setup is taken back. Hold buffers would need new wires. A routing ECO that added them while keeping every other wire stopped in detailed routing in three tries (DRT-1231 on a scan-enable pin of a net it had not touched, runs 11 and 12), so it was taken out of the flow, and hold is met by the tree and by these swaps.

Scan
----

Full scan replaces every flop with an ASAP7 scan flop after synthesis and stitches 16 chains by placement, 15 in ``clk`` of about equal length and one in ``reg_clk``. No chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Once the tree is built, each chain keeps its flops and ports but is re-ordered so that neighbours share a clock leaf wherever they can (``flow/scan_restitch.tcl``). A shift path between leaves needs hold buffers for the skew between them, so this cut the hold buffers at the tree from 7,601 to 3,402 (run 14), at the cost of 1.5 times the scan wire. The top RTL declares the scan ports, with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The outline is a 1.5:1 rectangle sized at 52% utilization, counting standard cells and macros. About 13,600 scan flops at 0.36 um2 and 21,000 other cells at about 0.09 um2 come to about 7,000 um2, and the twelve macros to 12,640 um2 (six of 16.72 x 84.0 um and six of 16.72 x 42.0 um). At 52% that is about 38,000 um2 of core, or 240 x 160 um. The outline is fixed at RTL freeze from the measured area.

The data runs west to east, so the lanes stand as three groups of two, (L0 L1), (L2 L3), (L4 L5), from west to east. Each group is two macro columns facing each other across a logic channel about 22 um wide. The west column holds the even lane's 256x128 at the north edge above the odd lane's 256x64 at the south edge, and the east column holds the even lane's 256x64 at the north above the odd lane's 256x128 at the south. The 84 um and 42 um macros stacked in a 160 um column leave a gap of about 34 um between north and south macros. The west column is mirrored (MY) so that both columns' pins face the channel. Each channel holds both lanes' logic and their first merge node. The loader sits in a strip along the west edge, the second merge node in the gap between the first two groups, and the root and the skip writer along the east edge. The register port and the configuration block sit at the south of that first gap, outside any lane channel. The clock enters at the south middle. Macros are never rotated, because their pins are on M4. Seven lanes would add a fourth group at the east holding L6 alone, and a sixth merge node.

Signals route on M1 to M7, and pins sit on M4 (west, east) and M5 (south). A third of the M7 tracks stays free for the scan engine's buses that cross the block, as routing blockages in evenly spaced north-south bands with no block metal in them.

Power grid and IR drop
----------------------

M8 and M9 carry power only. The grid has rails on M1 and M2, straps on M5 and M6 that also cover the macros' M4 supply pins, and a mesh of M8 and M9 straps about 10 um apart on each rail, stepped down to M6 and M5 through via stacks that stay out of the reserved M7 bands. Straps only along the bump lines would leave the M5 and M6 mesh to spread 8 mA a bump over 50 um, which is several times the allowed drop.

VDD and VSS bumps each sit on a 50 um grid over the block, and the IR analysis feeds each rail at the M9 strap points under its bumps. The limit is 3% per rail at 1.25 times full-load power. Static drop scales with current, so that is 3% / 1.25 = 2.4% at full-load power, which is how the sign-off limit is stated. Each 256x128 counts 4 mW and each 256x64 2.5 mW at full rate. Sign-off adds these to the macros' own Liberty power, which already books about 3 mW for each macro whose clock runs, so the IR figure errs on the high side.

Power targets
-------------

Standard-cell power is measured on the final netlist with extracted parasitics at the typical corner, from the activity of three bench runs, and macro power is left out of these ratios.

=======================================  ==========================================================================
target                                   how it is measured
=======================================  ==========================================================================
idle at most 15% of full load            bench run with the clock running and no row group, against the workload run
two-column at most 45% of six-column     the six-column workload's row-group cadence, two lanes enabled, idle for the rest of each period
at least 88% of flops behind gates       a script over the final netlist
no SRAM enable without a read or write   per macro and row group in simulation, enabled cycles against pages written and pages consumed
static IR under 3% at 1.25 times load    sign-off IR at full load against 2.4%
SLVT at most 35% of instances            a script over the final netlist
=======================================  ==========================================================================

The two-column figure compares power at one row-group cadence, because the scan engine sets that cadence. Loading is one page per cycle in both cases, so back to back the two would draw about the same power and say nothing about gating. A six-column period is about 1,536 load cycles and 272 prune cycles. Two columns use 512 and 272 of those and idle for the other 1,024. Loading costs the loader and one lane, whichever lanes are enabled, so the two-column load energy is a third of the six-column one only if nothing else toggles per beat. That is why the write bus is registered only into the target lane, and the disabled lanes' gates stay shut. With load and prune costing about the same per active lane and the shared logic about half a lane, the two-column ratio is about 36% plus 0.57 times the idle ratio. The idle power must therefore stay under about 15% for the ratio to pass, and we aim at 8%.

Size and the choice of LANES
----------------------------

=======================================  ============  ====================
unit                                     flops         cells (estimate)
=======================================  ============  ====================
lane (x6)                                1,550         4,100
merge node (x5)                          400           1,000
skip writer                              470           2,100
loader                                   220           600
configuration, register port, control    550           2,400
total                                    about 12,800  about 33,000
=======================================  ============  ====================

Clock tree, hold buffers at the 1,272 SRAM inputs (the macros need 50 ps of hold), other hold buffers and repair should bring placement to about 43,000 to 45,000 instances at six lanes. Placed instances are counted as placed standard cells without taps, fill or decap. At the first placement we count them at six lanes, take the cost of one lane from synthesis, and set ``LANES`` to the value in range that comes nearest 50,000. The count and the choice are recorded in runs/.

Tree shapes
-----------

The merge tree for six lanes is ``((L0 L1) (L2 L3)) (L4 L5)``. Not every AND/OR tree fits it. For example ``(a OR b OR c) AND (d OR e OR f)`` needs three lanes under each side of the root. The generated table (doc/tree_shapes.rst, from model/trees.py) lists the shapes that fit exactly and shows that the conservative mapping of the others never skips a matching row.
