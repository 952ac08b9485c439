Run 5: LVT cells on the current RTL
===================================

Run 5 is run 4 with ``ASAP7_USE_VT = RVT LVT``, as run 3 was for run 2. It
decided the flow's default.

Result
------

================================  =============  =============
Figure (placement)                Run 4          Run 5
================================  =============  =============
Cells after synthesis             49,051         49,082
Placed standard cells             51,012         50,125
Standard cell area (um2)          8,637          8,543
Setup WNS, slow corner (ps)       -55.4          +3.4
Setup TNS, slow corner (ps)       -271.3         0.0
Hold WNS, fast corner (ps)        -9.4           -9.4
LVT cells                         0              1,988 (4.0%)
Overflowed tiles                  0.85%          0.56%
================================  =============  =============

The counter ``u_config.groups`` closes with LVT gates on its carry. The
worst path now runs from the idle-gated registers to
``node[3].u_node.u_out_fifo.entry_end`` through 15 gates, at +3.4 ps.

Decision
--------

``flow/config.mk`` now sets ``ASAP7_USE_VT = RVT LVT``. RVT stays first, so
every flop and clock gate is RVT, and 4% of the cells are LVT, well under
the 35% allowed for SLVT. No SLVT cell is used.
