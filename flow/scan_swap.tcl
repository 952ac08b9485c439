# Scan flops: every DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and Vt.
# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name. SE goes to scan_en now; SI is stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en_net
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}

utl::report "Scan swap: $swapped flops now SDFH/SDFL, [llength $kept] sequential cells kept"
foreach entry $kept {
  utl::report "  kept $entry"
}

# Exceptions that named the old flops have lost them, and OpenSTA keeps them with
# an empty -from. Clear the constraints and read the stage's SDC again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
