Run 6: split counters, LVT in repair
====================================

Run 6 took the RTL at commit 144231d through the flow with
``ASAP7_USE_VT = RVT LVT``, the default since run 5. Against run 5 the RTL
splits the three 32-bit event counters of ``pip_config`` at a registered
carry (``pip_counter``), because run 4 had placed ``u_config.groups[31]``
at -55.4 ps through a 13-gate carry chain. It also carries the bench's
later fixes to the register port and the loader.

Result
------

================================  =============  =============
Figure                            Run 5          Run 6
================================  =============  =============
Placed standard cells             50,125         49,598
Flip-flops                        12,914         12,917
Standard cell area (um2)          8,543          8,493
Core (um)                         246.2 x 164.2  246.2 x 164.2
Utilization, floorplan / placed   52.0 / 52.2%   51.9 / 52.3%
Setup WNS, slow corner (ps)       +3.4           +1.6
Setup TNS, slow corner (ps)       0.0            0.0
Hold WNS, fast corner (ps)        -9.4           -9.4
LVT cells                         1,988          2,743 (5.5%)
SLVT cells                        0              0
================================  =============  =============

The counters no longer show among the worst paths. The worst endpoints are
now the entries of node 1's output queue, 15 gates from the idle-gated head
registers, and the lane queue counters at 16 gates::

     1.6 ps  depth 15  u_idle_gate.u_icg/CLK -> node[1].u_node.u_out_fifo.entry_start[3][16]
     2.9 ps  depth 16  u_idle_gate.u_icg/CLK -> lane[3].u_lane.u_fifo.count[0]
     3.7 ps  depth 15  u_idle_gate.u_icg/CLK -> lane[2].u_lane.u_term_eval.token_pass

The own check passed on both databases, with 16 chains of 855 or 856 flops
in clk and 82 in reg_clk. ``signoff run --early`` on run 5's placed database
passed lock, placement, exceptions, constrained and sdc in both modes.

Notes
-----

Hold at the fast corner is -9.4 ps on the scan and port inputs, with ideal
clocks. It is left for repair after the clock tree. The picture shows the
logic drawn into the east-west gap between the north and south SRAMs and
into the channels, with the north-east and south-west corners nearly empty,
so routing congestion at the channel mouths is the thing to watch at global
route. Setup margin is thin (1.6 ps before the tree), so the clock tree run
should start with the worst queue and count paths in mind.
