Run 16: root idle gate, trials at the tree and global route
===========================================================

Run 16 was ``make signoff`` on a fresh clone of commit ``c3a6312``: the
root idle gate of run 13 (variant ``rootgate3``) with the beat registers'
gate enabled by ``idx_tready``, the corrected leaf buffer script, stream
port registers that come out late clocked from above their leaf, and a
hold margin of 15 ps. It was stopped in the tree's hold repair, and two
variants of the port register step were then tried from its placement
(``rootgate4``, ``rootgate5``) at six threads. The RTL and hooks are in
runs/run16_root_idle_gate.patch, which applies to the release flow.

Power at the tree
-----------------

``make power-ratios-placed POWER_STAGE=4_cts`` on ``rootgate4``
(placement parasitics, typical corner, estimates):

===================  ======  ==========  ========
class (mW)           idle    two-column  workload
===================  ======  ==========  ========
free clock buffers   0.201   0.201       0.201
free delay buffers   0.063   0.063       0.063
gated clock buffers  0.000   1.360       3.240
gated delay buffers  0.000   0.207       0.473
flops                0.297   1.892       4.321
other logic          0.008   1.448       3.917
leakage              0.022   0.020       0.018
===================  ======  ==========  ========

Idle is 4.8% of full load and two-column 42.4% of six-column, both
passing. The free branch keeps 23 clock buffers and 14 delay buffers, and
the 279 gates sit behind the idle gate. The beat registers now clock
whenever ``idx_tready`` is high; the bench's random data between beats
makes them switch, which these figures include.

Setup at the tree
-----------------

With the beat gate on ``idx_tready``, the setup repair after the tree
ended at -6.7 ps (run 16, before hold repair), where ``rootgate3`` had
missed by 37.5 ps on the beat gate's enable from ``idx_tvalid``.

Port registers
--------------

The tree builder leaves the skip writer's port registers late at this
depth: 147 of 550 were more than 25 ps after the mean arrival (678.6 ps)
after the tree, against 2 in the release. Clocking each late register from
its own buffer on the net above its leaf, as the release flow does, put
about 150 buffer inputs on one writer branch net::

    clkbuf_2_2__f_clk_core_regs   175 loads, 154.6 fF, 141.8 ps slew at FF
    port_clkbuf_492               141.5 ps
    u_writer.beat_data[3][2]/SI   hold -122.0 ps at FF (placement estimate)

Hold repair could not mend it (-160 ps after 5,700 passes, RSZ-0064 at
-164 ps in ``rootgate4``, whose only change was to take back moves that
overshot). ``rootgate5`` instead feeds each late register's leaf buffer
from the net one level higher, so a branch net gains one load for a whole
leaf.

rootgate5
---------

Feeding the leaf buffer from one level higher moved 31 leaves. Where a
raised leaf's port registers came out more than 25 ps early, the leaf went
back (five leaves, up to 37 ps early from above). The tree's repair then
closed hold within its 15 ps margin with 4,565 hold buffers, and global
route followed with no overflow (19% of the capacity used):

==========================  =============  ===========  =============
figure                      rootgate5      run 17       run 14
                            (root gate)    (release)    (release 1.0)
==========================  =============  ===========  =============
setup WNS after the tree    -23.8 ps       -48.2 ps     -14.7 ps
setup TNS after the tree    -1.37 ns       -5.81 ns     n/a
hold buffers at the tree    4,565          4,601        3,402
setup WNS at global route   -0.95 ps       -8.94 ps     n/a
setup TNS at global route   -2.7 ps        -12.9 ps     n/a
==========================  =============  ===========  =============

On ``rootgate5``'s tree the power ratios read 5.2% idle and 42.1%
two-column (``make power-ratios-placed``, estimates), both passing.
``make clock-report`` on its global route database at SS::

    registers  12836 pins  min 586.0  mean 647.0  max 727.8 ps  skew 141.8 ps
    srams         12 pins  min 534.4  mean 591.5  max 648.6 ps  skew 114.2 ps
    550 port registers from -12.6 to +38.7 ps of the mean
    FAIL port registers against the mean of clk: 11 port registers more than 30 ps from the mean

The eleven are the loader's ``wr_hit`` and state registers and two of the
skip writer's, on the leaves that went back; sign-off's own bound is
44.4 ps. Hold buffers are the repair's log count (RSZ-0032). The worst path at
global route is a merge node's queue entry gate::

    Startpoint: node[3].u_node.head_a_end[11]$_DFF_P_
    Endpoint:   node[3].u_node.u_out_fifo.entry[2].u_start_gate.u_icg
    -0.95   slack (VIOLATED)

Two trial runs shared this worktree for a while (the ``rootgate4`` global
route was left running when ``rootgate5`` started its tree), so the router
log holds both; the report and database of global route are
``rootgate5``'s, written at its end.

Not done
--------

No routed run of the root gate exists. A clean ``make signoff`` takes
about three hours, and the closing run of this release (run 17) was by
then in detailed routing with the release clock structure.
