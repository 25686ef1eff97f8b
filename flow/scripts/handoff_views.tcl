# pset hand-off: netlists and the LEF abstract of the routed database
if {![file exists $::env(PSET_IN)]} {
  error "$::env(PSET_IN) does not exist"
}
read_db $::env(PSET_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(PSET_HANDOFF)

proc publish {file} {
  if {![file exists $file.part] || [file size $file.part] == 0} {
    error "$file was not written"
  }
  file rename -force $file.part $file
  puts "wrote $file"
}

# Netlists
write_verilog $out/pset.v.part
publish $out/pset.v
write_verilog -include_pwr_gnd $out/pset_pg.v.part
publish $out/pset_pg.v

# Outline
# The die is an L with the notch in the north-east corner. The notch's inner
# corner is the one vertex of the polygon inside the bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
set inner {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {$i > 0 && [$point getX] == [lindex $outline 0] && [$point getY] == [lindex $outline 1]} {
    continue
  }
  lappend outline [$point getX] [$point getY]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set inner [list [$point getX] [$point getY]]
  }
}
if {![llength $inner]} {
  error "the die is not an L: no vertex inside its bounding box"
}
lassign $inner notch_x notch_y
puts [format "notch from (%.2f, %.2f) to the north-east corner" [expr {$notch_x / 1000.0}] [expr {$notch_y / 1000.0}]]

# Abstract
write_abstract_lef -bloat_occupied_layers $out/pset.lef.body
set channel [open $out/pset.lef.body]
set body [read $channel]
close $channel
file delete $out/pset.lef.body

# write_abstract_lef obstructs the whole bounding box, notch included, on
# every layer that the block uses. Its pins and its list of layers are kept,
# and its OBS section is written anew for the L.
set obs_start [string first "\n  OBS\n" $body]
set obs_end [string first "\n  END\n" $body [expr {$obs_start + 1}]]
if {$obs_start < 0 || $obs_end < 0} {
  error "write_abstract_lef wrote no OBS section"
}
set pins [string range $body 0 $obs_start]
set layers [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $body $obs_start $obs_end]] { set name }]
set rest [string range $body [expr {$obs_end + 7}] end]
puts "obstructed layers: $layers"

# Pin shapes by layer
set dbu [$block getDbUnitsPerMicron]
set pin_shapes [dict create]
foreach line [split $pins \n] {
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend pin_shapes $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }
}

# The L less the cut-outs, as rectangles. Each horizontal slab between two
# corner heights gives its spans, and a span grows upwards while the slabs
# above repeat it.
proc outline_without {outline cuts} {
  set ys {}
  set edges {}
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x y
    set next [expr {($i + 1) % $count}]
    lassign [lrange $outline [expr {2 * $next}] [expr {2 * $next + 1}]] next_x next_y
    lappend ys $y
    if {$x == $next_x} {
      lappend edges [list $x [expr {min($y, $next_y)}] [expr {max($y, $next_y)}]]
    }
  }
  foreach cut $cuts {
    lappend ys [lindex $cut 1] [lindex $cut 3]
  }
  set ys [lsort -integer -unique $ys]

  set rects {}
  set open [dict create]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set xs {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $y0 && $high >= $y1} {
        lappend xs $x
      }
    }
    set spans {}
    foreach {a b} [lsort -integer $xs] {
      lappend spans [list $a $b]
    }
    foreach cut $cuts {
      lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
      if {$cut_y0 > $y0 || $cut_y1 < $y1} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {$cut_x1 <= $a || $cut_x0 >= $b} {
          lappend kept $span
          continue
        }
        if {$cut_x0 > $a} {
          lappend kept [list $a $cut_x0]
        }
        if {$cut_x1 < $b} {
          lappend kept [list $cut_x1 $b]
        }
      }
      set spans $kept
    }

    set continued [dict create]
    foreach span $spans {
      dict set continued $span [expr {[dict exists $open $span] ? [dict get $open $span] : $y0}]
    }
    dict for {span start} $open {
      if {![dict exists $continued $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
    }
    set open $continued
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $rects
}

# Database units to LEF microns, without trailing zeros
proc microns {value} {
  global dbu
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""]
}

# Obstructions of the L
# Each pin shape gets a cut-out as wide as its layer's spacing to wide metal,
# so that the top can land a wire on the pin from outside the L while no
# other wire fits into the gap.
set obs "  OBS\n"
foreach name $layers {
  set layer [$tech findLayer $name]
  set cuts {}
  if {[dict exists $pin_shapes $name]} {
    set clearance [$layer getSpacing [$die dx] [$die dy]]
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape x0 y0 x1 y1
      lappend cuts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  set rects [outline_without $outline $cuts]
  puts "$name: [llength $rects] obstruction rectangles, [llength $cuts] pin cut-outs"
  append obs "    LAYER $name ;\n"
  foreach rect $rects {
    append obs "      RECT [lmap value $rect { microns $value }] ;\n"
  }
}

# Outline for the top's placer
# The L is a polygon on an OVERLAP-type layer, as LEF defines it for
# rectilinear blocks. It comes last because OpenROAD's reader drops the rest
# of an OBS section after a layer that its tech does not define.
append obs "    LAYER OVERLAP ;\n"
append obs "      POLYGON [lmap value $outline { microns $value }] ;\n"
append obs "  END\n"

set channel [open $out/pset.lef.part w]
puts $channel "# pset abstract, generated by flow/scripts/handoff_views.tcl (OpenROAD write_abstract_lef)"
puts $channel "# The outline is the OBS polygon on layer OVERLAP, which must be defined as TYPE OVERLAP before this file is read."
puts -nonewline $channel "$pins$obs$rest"
close $channel
publish $out/pset.lef
