# Deliberately bad input for the scan shift check: SCAN_ODB with the test enable (SE)
# of lane 0's lane clock gate driven through an inverter, written to BAD_NETLIST.
# In functional mode the gate then stays open, which no port of the block shows;
# in shift the gate follows its functional enable, so the lane's flops miss edges.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match {lane\\\[0\\\].u_lane.u_lane_gate.*} [$inst getName]]
      && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  puts "expected one clock gate cell of lane 0's lane gate, found [llength $gates]"
  exit 1
}
set gate [lindex $gates 0]
set se [$gate findITerm SE]
set se_net [$se getNet]
if {$se_net eq "NULL"} {
  puts "SE of [$gate getName] is not connected"
  exit 1
}

set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
if {$inverter_master eq "NULL"} {
  puts "no INVx1_ASAP7_75t_R in the libraries"
  exit 1
}
set inverter [odb::dbInst_create $block $inverter_master lane_gate_se_inverter]
set inverted_net [odb::dbNet_create $block lane_gate_se_inverted]
$se disconnect
[$inverter findITerm A] connect $se_net
[$inverter findITerm Y] connect $inverted_net
$se connect $inverted_net
puts "inverted SE of [$gate getName] (net [$se_net getName])"

write_verilog $::env(BAD_NETLIST)
