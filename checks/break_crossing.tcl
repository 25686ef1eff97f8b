# Bad copy for check-exceptions: a crossing outside the handshake
# framed_q (clk_core) takes its D from the AHB slave's state[0] (clk_fabric).
read_db $::env(PSET_IN)
set block [ord::get_db_block]

# The register whose name, without the escapes of the database, starts with
# the RTL name and the synthesized suffix
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

set core [find_register $block framed_q]
set fabric [find_register $block {u_ahb_slave/state[0]}]
set d [$core findITerm D]
set q [$fabric findITerm Q]
if {$d eq "NULL" || $q eq "NULL" || [$q getNet] eq "NULL"} {
  error "no D pin on [$core getName] or no driven Q pin on [$fabric getName]"
}
set old_net [$d getNet]
set new_net [$q getNet]
$d disconnect
$d connect $new_net

# The old wires no longer meet the new pins, so the copy is timed from placement.
set removed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "[$core getName]/D moved from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to [$new_net getName], driven by [$fabric getName]/Q; wires removed from $removed nets"
write_db $::env(PSET_OUT)
