Run 3: LVT cells allowed in repair
==================================

Run 3 is run 2 with ``ASAP7_USE_VT = RVT LVT`` as the variant ``lvt``. RVT
stays the first flavour, so synthesis maps the flops and clock gates to RVT,
and the resizer may swap any gate to LVT when that helps setup. It was run to
learn how much margin LVT buys before the clock tree, not to replace run 2.

Result
------

================================  ========  ========
Figure (slow corner, placement)   Run 2     Run 3
================================  ========  ========
WNS (ps)                          -12.6     +7.3
TNS (ps)                          -41.6     0.0
Hold at the fast corner (ps)      -9.3      -8.7
Placed standard cells             57,087    55,580
Standard cell area (um2)          9,245     9,108
LVT cells                         0         2,748 (4.9%)
================================  ========  ========

Synthesis gave 55,614 cells here against 55,576, and one more flop
(12,914), since the LVT libraries change what ABC sees. Setup closes with
7 ps to spare, the worst path now running from the idle-gated registers to
``lane[5].u_lane.u_term_eval.token_pass`` through 14 gates.

Decision
--------

The base flow stays RVT, as run 2 meets the placement goal of -44 ps. The
clock tree and routing usually take back some tens of picoseconds, so
``ASAP7_USE_VT = RVT LVT`` is the first step if those stages miss.
