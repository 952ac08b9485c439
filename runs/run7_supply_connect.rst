Run 7: supply pins of repair buffers
====================================

The floorplan check gained two groups, supplies (every power and ground pin
of every instance on its supply net) and legality (``check_placement``). On
run 6's placed database the new supplies group failed::

    FAIL supplies: 7644 supply pins off their net, first place7431/VDD place7431/VSS ...

The pins belong to the buffers that ``repair_design`` and ``repair_timing``
add during placement. pdngen connected every cell present at the floorplan,
and nothing applied the global connection rules again afterwards. The
placement repair hook (``flow/repair_place.tcl``) now ends with
``global_connect``.

Run 7 is run 6 redone from global placement with that hook. The check passes
every group on the floorplan and the placed database, and the figures are
the same as run 6's (the flow is deterministic at eight threads): 49,598
placed cells, WNS +1.6 ps and TNS 0 at SS, hold -9.4 ps at FF.
