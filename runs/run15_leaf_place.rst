Run 15: root idle gate with leaf buffers moved, stopped at global route
=======================================================================

Run 15 was ``make signoff`` on a fresh clone of commit ``3f134a3``: run 13's
root idle gate (variant ``rootgate3``) with the beat registers' gate
enabled by ``idx_tready``, every leaf clock buffer more than 10 um from its
flops moved to them (``flow/leaf_place.tcl``), and a hold margin of 15 ps.
It was stopped in global routing, because the tree had a fault of the new
script.

Why leaf buffers move
---------------------

Run 14 missed the clock slew limit at 23 flops behind lane 4's constant
word gates (87.4 ps at TT). Their leaf buffers stood about 50 um from their
flops, with the builder's dummy loads beside them. The global router keeps
only non-leaf clock nets on M4 to M7, so these leaf nets ran on M2 and M3.
One of them, in run 14's final database::

    clknet_2_1__leaf_lane[4].u_lane.word[1].u_gate.gated_clk
      driver BUFx8 at (191.8, 83.7), 8 flops at x 155 to 162, y 98 to 101
      extracted at TT: 13.8 fF, about 3.6 kOhm (word[2]'s leaf: 5.2 fF)

The same offsets were found in run 13's ``rootgate3`` tree (up to 53 um, all
on lane 4's word gates).

The fault
---------

The first version took any clock net with a flop on it as a leaf. The free
branch's ``clkbuf_1_1__f_clk_regs`` drives four leaf buffers and, directly,
``core_enable_early`` beside the idle gate, so the script moved it 97 um to
that one flop. The configuration flops below it came 170 ps late, and their
lane enables missed at the gates after the tree's repair::

    u_config.lane_step[2]/CLK               851.6  (clkbuf_leaf_8_clk_regs 162.8 ps)
    lane[4].u_lane.word[3].u_gate.u_icg/ENA 1302.7
    required                                1160.5
    slack                                   -142.1

The script now moves only nets whose sinks are all flops (and the builder's
dummy loads). On run 13's ``rootgate3`` tree it then moves 82 leaf buffers,
the largest 53 um, and no branch buffer.

A trial of the same hooks on the release clock structure (commit
``0895d30``'s RTL, run 14's placement), where the fault moved a free branch
buffer only 12.9 um, reached global route with a worst setup slack of
-8.3 ps after repair.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on each tree (buffers named by the repair, by
what they drive):

=========  ===========  ==========  ==========
class      run 14       trial       run 15
=========  ===========  ==========  ==========
margin     10 ps        15 ps       15 ps
scan_si    773          1,186       1,266
sram       3,810        4,380       5,227
flop_d     1,360        1,707       1,027
other      124          219         823
total      6,067        7,492       8,343
=========  ===========  ==========  ==========

The repair's log reported 3,402 inserted hold buffers for run 14 (the
figure of run 14's record), 4,998 for the trial and 8,343 for run 15. Why
the database holds more than the log reports on the release structure was
not traced, so runs are compared here by the database count. Five more picoseconds of
margin cost about 1,400 buffers, most of them at the SRAMs' inputs, which
need 50 ps of hold at every corner.
