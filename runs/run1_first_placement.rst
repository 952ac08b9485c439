Run 1: first placement
======================

The first run took the RTL through synthesis, floorplan and placement at
888 ps with RVT cells only, no adder map and ``SYNTH_ARGS = -noabc``.
Synthesis gave 55,576 cells and 20,500 um2 with the SRAMs. The floorplan
script sized the core at 249.9 x 166.6 um for 52.0%, counting each flop at
its scan twin's area, and the placed design held 57,196 standard cells.

Result
------

After setup repair and detailed placement the slow corner stood at
WNS -107.4 ps and TNS -382.9 ps. ``repair_timing`` stopped with RSZ-0062
on the same endpoint for 80 iterations::

    Iter | ... | WNS      | ... | Worst St/EnPt
      93*| ... | -111.409 | ... | u_loader.groups_in_flight\[5\]$_SDFF_PP0_/D

Diagnosis
---------

The four worst endpoints all started at the input ``idx_tvalid``:

=======  =====  ==========================================
Slack    Depth  Path
=======  =====  ==========================================
-107.4   9      idx_tvalid -> u_loader.groups_in_flight[5]
-92.5    9      idx_tvalid -> u_loader.groups_in_flight[4]
-86.1    10     idx_tvalid -> u_loader.groups_in_flight[3]
-60.6    9      idx_tvalid -> u_loader.groups_in_flight[2]
-21.5    13     u_config.dropped[*] -> u_config.dropped[31]
=======  =====  ==========================================

The pin list had put the handshake pins at the north end of the west edge,
at y = 165 um, while the loader's control logic sat near the middle of the
core. The port's input buffer landed 137 um away, so the port itself drove
26 fF with a slew of 208 ps and 128 ps of delay before the first gate.
The nine gates behind it were not the problem.

Fix
---

``flow/pins.tcl`` now places ``idx_tready``, ``idx_tvalid`` and
``idx_tlast`` between the two halves of ``idx_tdata``, and the skip-list
handshake between the halves of ``skip_tdata`` likewise (run 2).
