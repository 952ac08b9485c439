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

STAGES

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
spanning 60 x 60 um. At SS on the placement estimate:

PORTSTEP

A trial kept each re-clocked loader register on a buffer of its own and fed
that buffer from one level higher while it was late, back again once early.
One level of that branch is about 70 ps at SS, so the registers swung from
28 to 58 ps early to about 40 ps late, and the trial was not taken.
