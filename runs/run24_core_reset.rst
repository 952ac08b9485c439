Run 24: rebuild with the register block kept over a core reset
================================================================

Run 24 is a clean rebuild of commit ``ccb3496`` on a fresh clone with an empty
``build/`` and eight threads. That commit changes the register block alone.
The core's side of the register port's handshake and the configuration
registers lose their reset, and the core performs nothing while it is in
reset. A core reset had cleared the core's side while the ``reg_clk`` side
kept its request high, so the core performed the same access again after the
reset. A ``COMMIT`` repeated that way cleared the ``HOLD`` that the reset had
set, against an ``ENABLE`` and ``TREE`` the same reset had cleared, and a
repeated read reloaded ``rdata_hold`` under an acknowledge that was already
crossing into ``reg_clk`` (review rows H1 and H2).

The flow ran ``make handoff`` from 01:04 to 04:01. The hand-off power report
then stopped in ``read_vcd`` (below). Commit ``27bcded`` mends that outside the
flow's inputs, and the clone was brought to it, which leaves every stage's
inputs equal to ``ccb3496``'s. A second ``make handoff`` redid the final
report, which rewrote ``6_final.odb`` from the filled database, so ``make eco``
found its stamp stale and applied the ECOs again. They printed the same lines.
A ``signoff run`` started on the first ECO'd database was stopped when the
second make rewrote it. ``signoff run`` and the own checks then ran on the
second ECO'd database.

Flow
----

Synthesis, floorplan and placement are new, since the RTL changed. At the tree
the port step left the stream port registers at -10.1 to +47.6 ps of the mean
(run 23: -23.9 to +34.3), with 4 late after its fifth round::

  port skew round 5: mean 684.8 ps, 0 of 550 port registers early, 4 late
  port skew after the branch roots: mean 684.7 ps, -10.1 to 47.6 ps

The tree's hold repair stopped at one scan input of the register block, which
its own path left at -129.9 ps, and repaired the rest::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  final |  0 |  54 |  0 | +3.0% | -129.887 | -708.775 | u_config.access_wdata[14]$_DFFE_PP_/SI

The repair at global route then took that input and the 426 other endpoints
left to +15.0 ps, within its 15 ps margin. Why the tree's repair could not
delay that one path was not examined. Global route had no overflow, with setup
at -17.3 ps and TNS -24.7 ps (run 22: -22.7 and -77.4). Detailed routing took
1 h 47 min at eight threads (27.7 GB peak), through 20,697, 2,898, 1,944, 52,
7, 7 and 0 violations. The ECOs printed, both times::

  before: worst setup slack -22.4 ps, TNS -437.4 ps
  after: worst setup slack 5.2 ps, TNS 0.0 ps, 278 cells swapped
  port registers at SS, round 3: mean 654.0 ps, -22.9 to 17.6 ps, 0 late, 48 early
  after: 6 clock drivers to LVT, worst setup 5.7 ps, worst hold 4.2 ps
  hold paths: 0 data cells back to RVT, worst setup 5.7 ps, worst hold 4.2 ps

The hand-off power report
-------------------------

``make handoff`` stopped in ``scripts/handoff_power.tcl`` with
``Error: handoff_power.tcl, 129 stoll``. Cutting the idle dump in halves found
the line: ``r3.217 #C&``, the value of the bench's real variable
``reg_phase``, whose identifier in the netlist run's dump begins with ``#``.
The identifiers moved with the bench's new variables. OpenSTA's ``read_vcd``
reads such an identifier as a time stamp and fails on it. The gate-level dumps
now leave out real variables and their values, which drive no cell
(``scripts/power.mk``), and the idle dump then annotated in full.

Sign-off
--------

``signoff run`` (signoff 1.6d) gave ``SIGNOFF FAIL giant_pip: 28 passed;
failed: clocks, record``, with frozen, antenna, rebuilt and levels not
applicable. The record check failed because runs/signoff.csv still held run
23's figures (``excepted_endpoints: 1778, recorded as 2130``). The reset pins'
exception reaches every flop with a reset in shift mode, and the change took
the reset off about 230 flops of the register block and the lanes' window
registers. The rest of the 352 was not traced. ``signoff run --record`` on the
same database wrote runs/signoff.csv again. The clocks check fails on slew::

  fail slew/func/TT: 64.019 ps (at most 60), node[0].u_node.head_a_start[6]$_DFFE_PP_/CLK; 3 of 12918 pins over

The three pins are the far sinks of ``clknet_leaf_10_clk_core_regs``, whose 21
sinks spread from x = 89 to 200 um around an LVT BUFx12 at x = 153 um. The
ECO's clock pass had taken that driver to LVT and reported 7 pins still over
its own 55 ps at TT. Taking the branch driver above it to LVT as well moves the
worst pin from 64.02 to 63.95 ps in a trial on the final database, so the wire
dominates, and only a shorter leaf net or a routing ECO can meet 60 ps. Neither
was made. The net feeds head registers of nodes 0, 3 and 4 (x = 89, 120 to
130 and 194 to 200 um) and the port register ``u_loader.wr_hit[4]``, although
flow/cts.mk asks the tree builder for clusters of 40 um. The port step took the
leaf's driver to BUFx12 and moved it above the branch and back::

  leaf clkbuf_leaf_10_clk_core_regs of late port register u_loader.wr_hit[2]$_SDFF_PP0_ fed from above clkbuf_2_0__f_clk_core_regs
  leaf clkbuf_leaf_10_clk_core_regs back below clknet_2_0__leaf_clk_core_regs, u_loader.wr_hit[4]$_SDFF_PP0_ 40.7 ps early

Which step left the sinks that far apart was not traced. signoff/pending now lists the item (commit ``e75f1dd``), and
``signoff run --record`` at that commit gave::

  SIGNOFF OPEN giant_pip (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ========================================  ======================
check                      run 24                                    run 23
=========================  ========================================  ======================
setup at SS                +5.7 ps                                   +5.1 ps
hold at FF / SS / TT       +4.2 / +16.4 / +11.2 ps                   +2.2 / +3.9 / +10.4 ps
scan shift setup at SS     +90.6 ps                                  +101.7 ps
clock slew at TT           64.0 ps (limit 60, 3 pins over)           44.3 ps
port skew at SS / TT / FF  22.6 / 22.5 / 23.7 ps (limit 44.4)        28.5 / 19.1 / 17.0 ps
IR drop at full load       VDD 1.20%, VSS 1.65% (limit 2.4%,         1.46%, 1.69%
                           estimates)
power, workload            53.07 mW (estimate)                       53.10 mW
placed cells, utilization  62,134, 55.8%                             61,366, 55.6%
hold buffers (database)    9,467                                     8,723
wire length, vias          487,967 um, 671,641                       482,911 um, 666,727
DRC, LVS, routing          clean                                     clean
mutants, coverage          29 of 30, 100% lines and branches         29 of 30, 100%
excepted endpoints         1,778                                     2,130
=========================  ========================================  ======================

Worst setup path at SS, inside the first merge node (``signoff`` slack item)::

  setup/func/SS: 0.005675 ns, node[0].u_node.head_b_start[0]$_DFFE_PP_/QN to node[0].u_node.u_out_fifo.entry_start[2][14]$_DFF_P_/D

Worst hold path at FF, into a scan input of a lane's term evaluator::

  hold/func/FF: 0.004228 ns, lane[4].u_lane.write_info[57]$_DFF_P_/QN to lane[4].u_lane.u_term_eval.token_start[14]$_DFF_P_/SI

DRC and IR summaries (``signoff`` items)::

  drc deck: ran 258 rules; 49842 markers lie in 16 rules that stock blocks break too, and are not judged
  routing: 0 of 62773 signal nets open, 0 shorts, 0 violations
  ir drop/VDD: 1.2039 % (at most 2.4), 8.43 mV at lane[0].u_lane.u_sram_page.u_macro (69.218, 145.488)
  ir drop/VSS: 1.6459 % (at most 2.4), 11.5 mV at lane[1].u_lane.u_sram_page.u_macro (30.5, 22.944)

Hold buffers by what they drive (``scripts/hold_buffers.tcl``):

==============  ==================  ====================
class           after the tree      final database
==============  ==================  ====================
scan inputs     1,192               1,429
SRAM inputs     5,498               5,657
gate enables    0                   0
flop data       1,534               1,558
other, mixed    408 + 236           568 + 255
total           8,868               9,467
==============  ==================  ====================

Own checks
----------

The own checks ran on the same netlist, as ``make signoff`` runs them, in
three groups beside ``signoff run`` (make rtl-checks, first-beat and the
probes on the RTL first, then scan-shift, netlist-checks and power-ratios, and
clock-report and power-sources-check).

==================  ======  ==============================================================
check               run 24  figure
==================  ======  ==============================================================
rtl-checks          pass    resets run with the read-data check on the RTL
scan-shift          pass    16 chains, longest 856 flops, 1,856 shift cycles at 100 MHz
netlist-checks      pass    four-state reset run on RTL and netlist, gating 97.8%, SLVT 0%,
                            SRAM enables on RTL and netlist in five bench runs
power-ratios        pass    idle 5.4%, two-column 42.3% (estimates)
clock-report        pass    port registers -21.6 to +17.1 ps at SS, -16.4 to +22.4 at FF
power-sources       pass    30 VDD and 27 VSS points on the wires
first-beat          pass    16 trials
latency-probe       fail    37 cycles at seven lanes, 29 / 30 / 34 at four to six (limit 16)
prune-probe         fail    1,810 cycles at seven lanes, 1,552 at six (limit under 300)
==================  ======  ==============================================================

The clock report at SS (``make clock-report``)::

  registers  12836 pins  min   550.3  mean   622.7  max   708.9 ps  skew  158.6 ps
  srams         12 pins  min   531.4  mean   568.7  max   591.9 ps  skew   60.5 ps
  mean arrival of the clk registers 622.7 ps, limit 30 ps
  550 port registers from -21.6 to +17.1 ps of the mean

The hand-off IR report gives 2.18% on VDD and 2.40% on VSS at 1.25 times full
load over the workload's power window (67.47 mW, estimates), and the hand-off
power report 11.18 mW of standard cells at full load.

What changed against run 23
---------------------------

The setup ECO took 278 cells to LVT (run 23: 167), and the hold pass ended at
+4.2 ps where run 23's ended at +2.2 ps. The port registers end closer to the
mean on the early side (-21.6 ps against -28.5 ps at SS). The hold buffer
count rose by 744, mostly on scan and SRAM inputs, and one leaf net of the new
tree is long enough to miss the clock slew. These follow the new placement and
are not read as effects of the change, which touched only the register block.
