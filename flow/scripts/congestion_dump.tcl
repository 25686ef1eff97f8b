# Die outline, macros and cell centres by unit, for congestion_picture.py
read_db $::env(PSET_IN)
set block [ord::get_db_block]
set out [open $::env(PSET_OUT) w]

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point getX] [$point getY]
}
puts $out "die $outline"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set parts [split [$inst getName] /]
  set unit [lindex $parts 0]
  if {[llength $parts] == 1} {
    set unit top
  } elseif {[string match u_lane* $unit] && [llength $parts] > 2} {
    set unit $unit/[lindex $parts 1]
  }
  puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit"
}
close $out
