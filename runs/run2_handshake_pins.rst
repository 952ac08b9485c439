Run 2: handshake pins in the middle of their edges
==================================================

Run 2 repeated run 1 from the floorplan with the handshake pins of both
streams moved to the middle of the west and east edges. Nothing else
changed.

Result
------

================================  ========  ========
Figure (slow corner, placement)   Run 1     Run 2
================================  ========  ========
WNS (ps)                          -107.4    -12.6
TNS (ps)                          -382.9    -41.6
Placed standard cells             57,196    57,087
Standard cell area (um2)          9,255     9,245
================================  ========  ========

This meets the placement goal of -44 ps with RVT cells alone, so no LVT or
SLVT cell is in the design. Hold at the fast corner is -9.3 ps before the
clock tree, on the scan inputs straight into their first flops, and is left
to the repair after clock tree synthesis.

Worst paths
-----------

=======  =====  ==============================================================
Slack    Depth  Path
=======  =====  ==============================================================
-12.6    12     u_config.dropped[3] -> u_config.dropped[31]
-11.4    9      idx_tvalid -> u_loader.groups_in_flight[5]
-7.7     16     u_idle_gate registers -> lane[1].u_lane.u_term_eval.token_pass
-5.8     13     u_config.dropped[3] -> u_config.dropped[30]
-1.5     13     node[2].u_node.u_out_fifo -> count[1]
=======  =====  ==============================================================

``u_config.dropped`` is a 32-bit counter incremented in one cycle, and
``groups_in_flight`` is updated from the ``idx_tvalid`` input through nine
gates behind a 360 ps input budget. Both sit within a few picoseconds of
the goal and will tighten once the clock tree and real wires come in.
