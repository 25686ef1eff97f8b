# Broken copy for the check's negative test: a pin on the wrong edge and a table turned away
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm cand0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met3] 0 [to_dbu 1000] $height [expr {[to_dbu 1000] + $width}]

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend tables [$inst getName]
  }
}
set table [lindex [lsort $tables] 0]
set inst [$block findInst $table]
set origin [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
$inst setLocation {*}$origin
$inst setPlacementStatus FIRM
puts "moved cand0_valid to the west edge, turned $table to [$inst getOrient]"

write_db $::env(PSET_OUT)
