Run 22: stream port registers, cause and a trial of the fix
===========================================================

The clock plan asks for every stream port register within 30 ps of the mean
clk arrival at SS. Runs 20 and 21 put them at -36.3 to +38.3 ps, 88 of 550
outside, while sign-off's own port skew (44.4 ps) holds. Run 22 traces the
cause on run 20's databases and tries a fix from run 21's placement, with
the tree stage at four threads and routing at seven.

Cause
-----

The late end is one overloaded branch net. All ten late port registers hang
below ``clkbuf_2_1__f_clk_core_regs``, the loader side of the free flops of
``clk_core``. The path is no deeper than any other, but that BUFx8 drives 17
loads over 122 um and switches in 98 ps at SS (run 20, final)::

  clkbuf_1_0_0_clk_core_regs   BUFx12_R   3 sinks  65.1 um  in 460.2 out 504.8  slew 29.9
  clkbuf_2_1__f_clk_core_regs  BUFx8_R   17 sinks 122.3 um  in 509.3 out 576.3  slew 98.3
  clkbuf_leaf_42_clk_core_regs BUFx8_L   18 sinks  49.4 um  in 583.3 out 637.3  slew 42.4
  u_loader.loading             pin 644.1, offset +38.3

All 178 registers below that net are late. Eight of its 17 loads are the port
step's own buffers, which it adds when a raised leaf goes back and hangs its
late registers on the leaf's input net. Here that net is the slow branch
itself, so the new buffers are as late as the leaf they replace, and they
load the net further. On run 21's placement the branch switches in 67 ps
before the port step's rounds and in 98.5 ps after them.

The early end is the loader's write registers (``wr_info``, ``wr_key``,
``wr_page``), the only registers behind the beat gate. Each already has a
buffer of its own from the port step, which left them at -23.6 ps at the
tree. Routing then made this short, lightly loaded branch 12 ps faster
against the mean (the path 55.4 ps faster, the mean 43.3 ps), and the ECO's
port pass moves late registers only.

===========================================  =======================  =======================  ===========
port registers at SS against the mean         tree (placement)         routed, before the ECO   final
===========================================  =======================  =======================  ===========
mean arrival of the clk registers             649.1 ps                 606.5 ps                 605.8 ps
loader and writer registers on leaf 42        +48.4 to +49.5           +53.4 to +56.5           up to +38.3
loader control registers on own buffers       +39.1 to +39.9           +48.7 to +49.7           up to +33.6
``wr_info``, ``wr_key``, ``wr_page``          -23.6 to +0.6            -37.1 to -12.8           -36.3
all 550                                       -23.6 to +49.5, 14 out   -37.1 to +56.5, 94 out   88 out
===========================================  =======================  =======================  ===========

The ECO's port pass had the right swap in its second round (the branch
driver to LVT) but took the whole round back for the setup cost of another
swap in it, the writer branch's driver (-10.3 ps alone).

What-if swaps on run 20's final database, each measured and taken back, one
corner a session (SS; FF hold in separate sessions):

=============================================================  ==============  =======  =====  =======  =======
swaps                                                          SS min / max    outside  setup  hold SS  hold FF
=============================================================  ==============  =======  =====  =======  =======
none                                                           -36.3 / +38.3   88       +1.3   +13.6    +2.0
branch driver to LVT                                           -36.1 / +28.8   77       +1.3   +11.7    +0.7
branch driver to BUFx12 RVT                                    -36.1 / +28.8   77       +1.3   +13.6    +1.3
beat gate's root buffer BUFx8 to BUFx4                         -27.2 / +38.1   10       +1.3   +13.6    +2.2
branch and ``clkbuf_0_clk_regs`` to LVT, beat root to BUFx4    -26.7 / +20.9   0        +1.3   +11.7    +2.2
=============================================================  ==============  =======  =====  =======  =======

These rest on run 20's routed wires. A cell of another footprint would route
differently, so they predict a run and do not replace one. Paths through the
SRAMs rest on their typical-only model (estimates).

Fix
---

Commit ``cee4ecc`` makes three changes. In ``flow/port_skew.tcl`` a BUFx8 or
BUFx10 on a late port register's clock path that switches slower than 70 ps
at SS goes up to BUFx12, before the rounds and again after them. A gated
branch that clocks port registers alone, and whose earliest one is more than
12.5 ps early after the rounds, gets its root buffer cut to BUFx4. In
``flow/eco_clock.tcl`` the port pass tries each swap of a round that costs
setup by itself and takes back only those that cost setup.

Trial
-----

Run 22 is the tree stage of commit ``cee4ecc`` on run 21's placed database,
then global and detailed routing. The port step printed::

  port skew round 5: mean 681.5 ps, 0 of 550 port registers early, 14 late
  branch clkbuf_2_1__f_clk_core_regs (BUFx8_ASAP7_75t_R, 98.5 ps slew) above late port register u_loader.beat_dropped$_SDFF_PP0_ to BUFx12
  root clkbuf_0_u_loader.beat_clk below u_loader.u_beat_gate.u_icg (BUFx8_ASAP7_75t_R, 200 port registers alone) to BUFx4
  port skew: 214 clock buffers added

A first try counted the tree builder's dummy loads under the beat gate (three
CKINVDCx10, one CKINVDCx5p33, one INVx13 with no output) as other sinks and
kept the root. The script now leaves cells without a connected output out.

=======================================  ================  ================
figure (``make clock-report``, SS)       run 21            run 22
=======================================  ================  ================
port registers at the tree               -23.6 to +49.5    -22.8 to +32.7
outside 30 ps at the tree                14                6
clk insertion delay, skew                592.4 to 740.9,   the same
                                         148.6 ps
setup after the tree's repair            -8.3 ps           -2.4 ps
hold buffers at the tree (log)           5,039             4,514
setup at global route (WNS / TNS)        -28.6 / -1951.8   -22.7 / -77.4
global route overflow                    0                 0
=======================================  ================  ================

The six registers still outside at the tree (+31.5 to +32.7 ps) are
``idx_tready`` and ``wake`` on the free ``clk`` flops' leaf and four registers
on leaf 42. They are the ECO port pass's to move, which on run 20's wires
took them to about +21 ps with two LVT swaps. Setup and the hold buffer count
at the tree move with the repair's path, and are not read as gains of the fix.

Routed and ECO
--------------

Detailed routing took 2 h 24 min at seven threads (26.7 GB peak) and left no
violations. The final stage and the ECOs of ``cee4ecc`` then ran by hand on
its database (``do-finish`` and the three ECO passes as ``make eco`` calls
them). The setup ECO needed fewer swaps than run 21's, and the port pass kept
every round::

  after: worst setup slack 5.1 ps, TNS 0.0 ps, 167 cells swapped
  port registers at SS, round 1: mean 637.7 ps, -30.8 to 42.9 ps, 98 late, 151 early
  round 1: 15 clock drivers to LVT, 0 taken back for early port registers
  round 2: 3 clock drivers to LVT, 0 taken back for early port registers
  round 3: 1 clock drivers to LVT, 0 taken back for early port registers
  port registers at SS, round 4: mean 636.7 ps, -29.9 to 19.5 ps, 0 late, 122 early
  after: 2 clock drivers to LVT, worst setup 5.1 ps, worst hold 2.2 ps

(The ECO reads offsets with the SDC's 5% derates on.) ``make clock-report``
on the final database then passed at both corners:

=======================================  ======================  ======================
figure (``make clock-report``)           run 21                  run 22
=======================================  ======================  ======================
port registers at SS                     -36.3 to +38.3 ps       -28.5 to +18.5 ps
outside 30 ps at SS                      88 of 550               0
port registers at FF                     -16.2 to +23.3 ps       -14.0 to +16.9 ps
clk insertion delay at SS                541.9 to 702.1 ps       546.5 to 685.6 ps
clk skew at SS / FF                      160.3 / 85.9 ps         139.1 / 79.5 ps
setup at SS after the ECOs (ECO's STA)   +0.4 ps                 +5.1 ps
hold after the ECOs (ECO's STA, FF)      +2.0 ps                 +2.2 ps
clock pins over 55 ps at TT              0                       0
=======================================  ======================  ======================

``signoff run`` on run 22's final database (GDS from ORFS's ``do-gds``,
synthesis netlist of run 21, in a worktree of ``cee4ecc``) gave ``SIGNOFF
PASS giant_pip: 30 passed; not applicable: frozen, antenna, rebuilt,
levels``:

=========================  ===========================  ===========================
check                      run 21                       run 22
=========================  ===========================  ===========================
setup at SS                +1.3 ps                      +5.1 ps
hold at FF / SS            +2.0 / +13.6 ps              +2.2 / +3.9 ps
clock slew at TT           45.4 ps                      44.3 ps
port skew at SS / TT / FF  41.1 / 29.2 / 24.5 ps        28.5 / 19.1 / 17.0 ps
IR drop, power             1.67%, 53.09 mW (estimates)  1.69%, 53.10 mW (estimates)
placed cells               61,346                       61,366
DRC, LVS, routing          clean                        clean
=========================  ===========================  ===========================

The own checks other than the clock report were not run on run 22.

Not yet run
-----------

Run 22 is not a rebuild: its tree started from run 21's placed database, and
its final stage and ECOs ran outside ``make``. The early side keeps only
1.5 ps under the 30 ps: the loader's write registers came out at -28.5 ps at
SS on the routed wires (``wr_info[7]`` earliest), where the what-if on run
20's wires gave -27.1 ps. A clean ``make signoff`` of a commit with the fix has not been
run.
