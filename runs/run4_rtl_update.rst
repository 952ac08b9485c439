Run 4: the RTL with the reworked merge node
===========================================

Run 4 took the current RTL, with a reworked ``pip_merge_node`` and changes
in ``pip_lane``, through the same flow as run 2 (RVT only). It also carries
the constraints as they now stand, with the scan port lists shared in
``constraints/common.sdc``.

Result
------

================================  =============  =============
Figure                            Run 2          Run 4
================================  =============  =============
Cells after synthesis             55,576         49,051
Flip-flops                        12,913         12,914
Clock gates (ICGx1)               269            279
Core (um)                         249.9 x 166.6  246.2 x 164.2
Placed standard cells             57,087         51,012
Standard cell area (um2)          9,245          8,637
Setup WNS, slow corner (ps)       -12.6          -55.4
Setup TNS, slow corner (ps)       -41.6          -271.3
Hold WNS, fast corner (ps)        -9.3           -9.4
================================  =============  =============

All 279 clock gates of the RTL survive synthesis, and the own check passes
on both databases.

Worst paths
-----------

=======  =====  ====================================================
Slack    Depth  Path
=======  =====  ====================================================
-55.4    12     u_config.groups[0] -> u_config.groups[31]
-50.4    13     u_config.groups[0] -> u_config.groups[30]
-37.8    13     u_config.groups[0] -> u_config.groups[28]
-36.0    12     u_config.groups[0] -> u_config.groups[29]
-17.2    16     idle-gated registers -> lane[5].u_lane.u_fifo.count[3]
-15.1    16     idle-gated registers -> lane[5].u_lane.u_fifo.count[1]
-6.6     15     idle-gated registers -> lane[0].u_lane.u_term_eval.token_pass
=======  =====  ====================================================

The four worst endpoints are the top bits of ``u_config.groups``, a 32-bit
counter incremented in one cycle; its carry runs through 12 to 13 gates
from bit 0. The lane FIFO counters follow at 16 gates. The placement goal
of -44 ps is missed by 11 ps on the counter alone.
