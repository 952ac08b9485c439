Run 21: clean rebuild of release 1.3
====================================

Run 21 is ``make signoff`` of commit ``5d8e4e3`` on a fresh clone beside the
working tree (so that the lock check runs), with an empty ``build/`` and eight
threads. It started at 07:27 and ``signoff run`` ended at 10:50, with the own
checks after it. The commit's sign-off inputs are those of release 1.3
(``32e3b4d``), which runs 19 and 20 built in two parts.

Every stage repeated runs 19 and 20 line for line. The tree stage's repair
printed the same iteration rows (for example ``-17.661 -55852.4`` at
iteration 3594), the port step the same five rounds, and the ECOs the same
swaps::

  port skew round 1: mean 680.5 ps, 200 of 550 port registers early, 4 late
  port skew round 5: mean 681.5 ps, 0 of 550 port registers early, 14 late
  [INFO RSZ-0032] Inserted 5039 hold buffers.
  after: worst setup slack -2.6 ps, TNS -2.6 ps, 314 cells swapped
  slew: place6177/A 324.0 ps, driver place6178 to LVT, now 298.0 ps
  port registers at SS, round 2: mean 636.3 ps, -38.3 to 40.0 ps, 19 late, 195 early
  round 2: 3 swaps taken back, setup would be -11.2 ps
  setup level 1: clkbuf_2_0__f_clk_core_regs to LVT, setup 0.4 ps, TNS 0.0 ps, hold 0.0 ps, port spread 40.3 ps
  after: 1 clock drivers to LVT, worst setup 0.4 ps, worst hold 2.0 ps

Detailed routing took 1 h 56 min (27.9 GB peak) and left no violations.
The flow is therefore repeatable at a fixed thread count, and run 20's
figures, built from run 19's routed stages, are those of a clean rebuild.

Sign-off
--------

``signoff run`` gave ``SIGNOFF PASS giant_pip: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. Its record check passed against
runs/signoff.csv, which run 20 wrote.

=========================  ==============================================
check                      run 21
=========================  ==============================================
setup at SS                +1.3 ps (``skip_tready`` to a writer register)
hold at FF                 +2.0 ps (a scan path in the loader)
hold at SS / TT            +13.6 / +7.3 ps
scan shift setup at SS     +101.9 ps
clock slew at TT           45.4 ps
port skew at SS / TT / FF  41.1 / 29.2 / 24.5 ps (limit 44.4)
IR drop at full load       VDD 1.44%, VSS 1.67% (limit 2.4%, estimates)
power, workload            53.09 mW (estimate)
placed cells, utilization  61,346, 55.6%
wire length, vias          482,291 um, 666,042
DRC, LVS, routing          clean
mutants, coverage          28 of 30, 100% lines and branches
=========================  ==============================================

The worst setup path at SS starts at the ``skip_tready`` input, whose budget
counts from the mean clock arrival::

  Startpoint: skip_tready (input port clocked by clk)
  Endpoint: u_writer.beat_data[0][7]$_DFFE_PP_
   0.4200    1.0561 v input external delay
   0.0494    1.3400 ^ place5158/Y (BUFx5_ASAP7_75t_L)
   0.0297    1.4001 v _70358_/Y (AO21x1_ASAP7_75t_L)
                     0.0013   slack (MET)

The worst hold path at FF is a scan path from a loader write register, whose
clock comes through the beat gate's short branch, into a lane's constant
register::

  Startpoint: u_loader.wr_key[96]$_DFF_P_
  Endpoint: lane[1].u_lane.constant_word[7][30]$_DFF_P_
   0.2715 ^ u_loader.wr_key[96]$_DFF_P_/CLK (launch)
   0.3268 v lane[1].u_lane.constant_word[7][30]$_DFF_P_/SI
                     0.0020   slack (MET)

The commit's bench predates the test that catches ``draining`` held at 0 in
the idle gate's request (commit ``d3e4116``), so this run's mutant figure is
28 of 30. ``make function`` at ``d3e4116`` catches 29 of 30.

Own checks
----------

==================  ======  ==============================================================
check               run 21  figure
==================  ======  ==============================================================
scan-shift          pass    16 chains, 1,856 shift cycles at 100 MHz
netlist-checks      pass    four-state reset run on RTL and netlist, gating 97.8%, SLVT 0%
power-ratios        pass    idle 5.2%, two-column 42.0% (estimates)
clock-report        fail    port registers -36.3 to +38.3 ps at SS, 88 of 550 over 30 ps
power-sources       pass    30 VDD and 27 VSS points on the wires
first-beat          pass
latency-probe       fail    21 cycles (limit 16)
prune-probe         fail    335 cycles (limit under 300)
==================  ======  ==============================================================

Each figure equals run 20's. The hand-off IR report is the same file as run
20's (2.18% on VDD and 2.46% on VSS at 1.25 times full load, estimates).

Left open
---------

- The stream port registers against the plan's 30 ps at SS (clock report).
  Run 22 (runs/run22_port_trial.rst) traces the cause and tries a fix on this
  run's placement.
- The latency and prune-time probes, which the merge tree sets.
- Setup (+1.3 ps) and hold (+2.0 ps) margins are thin.
