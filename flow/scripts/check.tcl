# pset project check: floorplan and scan targets on a placed database
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set chains_expected [expr {[info exists ::env(PSET_CHAINS_EXPECTED)] && $::env(PSET_CHAINS_EXPECTED)}]

# Results
set failures 0
set items 0
# A failing item that signoff/pending lists as checks:ITEM is reported as
# pending and does not fail the check.
set pending_items {}
set pending_file [file join $script_dir .. .. signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^checks:(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending_items $name $reason
    }
  }
  close $channel
}

proc result {ok item message} {
  global failures items pending_items
  incr items
  if {$ok} {
    puts "PASS $item: $message"
  } elseif {[dict exists $pending_items $item]} {
    puts "FAIL $item: $message"
    puts "PENDING $item: [dict get $pending_items $item]"
  } else {
    incr failures
    puts "FAIL $item: $message"
  }
}

proc info_line {item message} {
  puts "INFO $item: $message"
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Distance between two boxes, 0 when they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# Outline
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set found {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set xy [list [to_um [$point getX]] [to_um [$point getY]]]
    if {$xy ne [lindex $found 0]} {
      lappend found $xy
    }
  }
  return $found
}

set die_points [polygon_points [$block getDieAreaPolygon]]
set core_points [polygon_points [$block getCoreAreaPolygon]]

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set sum [expr {$sum + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($sum) / 2}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_l [expr {[llength $die_points] == 6}]
result $die_l outline/shape "die polygon with [llength $die_points] corners"
set notch_x $die_x1
set notch_y $die_y1
if {$die_l} {
  # The notch's inner corner is the one vertex inside the bounding box.
  foreach point $die_points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      set notch_x $x
      set notch_y $y
    }
  }
  set notch_w [expr {$die_x1 - $notch_x}]
  set notch_h [expr {$die_y1 - $notch_y}]
  result [expr {$notch_w > 800 && $notch_h > 800 && $notch_w < 1200 && $notch_h < 1200}] outline/notch \
    [format "%.1f x %.1f um in the north-east corner" $notch_w $notch_h]
}
info_line outline/die [format "%.2f x %.2f um, L area %.0f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [polygon_area $die_points]]

# Macros and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] macros/count "[llength $macros] SRAMs"

set halo_area 0.0
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$halo eq "NULL"} {
    result 0 halo/$name "no halo"
    continue
  }
  set sides [lmap side {xMin yMin xMax yMax} { to_um [$halo $side] }]
  result [expr {[tcl::mathfunc::min {*}$sides] >= $macro_halo - 1e-3}] halo/$name "halo $sides um"
  set halo_area [expr {$halo_area + ($x1 - $x0 + 2 * $macro_halo) * ($y1 - $y0 + 2 * $macro_halo)}]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/$name [$inst getPlacementStatus]
}

# No row may reach into a halo, and no cell may sit there.
set intruders {}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
      [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[box_gap $row_box $keep_out] == 0.0} {
      lappend intruders "[$row getName] in [$inst getName]"
    }
  }
}
result [expr {![llength $intruders]}] halo/rows "[llength $intruders] rows inside halos [lrange $intruders 0 2]"

# Utilization of the area left by macros, halos and the notch
set left_area [expr {[polygon_area $core_points] - $halo_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set synth_area [odb::dbDoubleProperty_find $block pset_synth_cell_area]
if {$synth_area eq "NULL"} {
  result 0 utilization/start "the database carries no synthesized cell area"
} else {
  set start [expr {[$synth_area getValue] / $left_area}]
  result [expr {abs($start - $util_target) <= $util_tolerance}] utilization/floorplan \
    [format "%.1f%% of %.0f um2 at the floorplan (flow setting %.0f%% within %.0f points)" \
      [expr {100 * $start}] $left_area [expr {100 * $util_target}] [expr {100 * $util_tolerance}]]
  result [expr {abs($start - $util_required) <= $util_tolerance}] utilization/start \
    [format "%.1f%% at the floorplan (required %.0f%% within %.0f points)" \
      [expr {100 * $start}] [expr {100 * $util_required}] [expr {100 * $util_tolerance}]]
}
info_line utilization/now [format "%.1f%% (%.0f um2 of cells, taps aside)" [expr {100 * $cell_area / $left_area}] $cell_area]

# Clearance: no macro flush with the core's edge or with another macro
proc core_edge_gap {box} {
  global core_points
  lassign $box x0 y0 x1 y1
  set gap 1e9
  set count [llength $core_points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $core_points $i] ax ay
    lassign [lindex $core_points [expr {($i + 1) % $count}]] bx by
    set edge [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    set gap [expr {min($gap, [box_gap $box $edge])}]
  }
  return $gap
}

foreach inst $macros {
  set box [box_um [$inst getBBox]]
  set gap [core_edge_gap $box]
  result [expr {$gap >= $control_channel}] clearance/[$inst getName] [format "%.1f um to the core edge" $gap]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    set gap [box_gap [box_um [$a getBBox]] [box_um [$b getBBox]]]
    if {$gap < $control_channel} {
      result 0 clearance/[$a getName] [format "%.1f um to %s" $gap [$b getName]]
    }
  }
}

# Pin faces
# Boxes of a macro's pins whose names match, in die coordinates
proc pin_boxes {inst pattern} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend boxes [box_um [$iterm getBBox]]
    }
  }
  return $boxes
}

# The face (N, S, E or W) that a macro's matching pins sit on
proc pin_face {inst pattern} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set faces {}
  foreach box [pin_boxes $inst $pattern] {
    lassign $box px0 py0 px1 py1
    if {$py1 >= $y1 - 1.5} {
      lappend faces N
    } elseif {$py0 <= $y0 + 1.5} {
      lappend faces S
    } elseif {$px1 >= $x1 - 1.5} {
      lappend faces E
    } else {
      lappend faces W
    }
  }
  return [lsort -unique $faces]
}

# Rows within reach of every read data and clock pin
set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach inst $macros {
  foreach pattern {dout0* dout1* clk0 clk1} {
    set worst 0.0
    foreach box [pin_boxes $inst $pattern] {
      set nearest 1e9
      foreach row_box $row_boxes {
        set nearest [expr {min($nearest, [box_gap $box $row_box])}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
    result [expr {$worst <= $row_reach}] rows/[$inst getName]/[string trim $pattern *] \
      [format "farthest pin %.1f um from a row" $worst]
  }
}

# Orientation: each SRAM's read face (dout1) looks at its partner's across
# one channel of rows.
proc partner {inst direction} {
  global macros
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set best ""
  set best_gap 1e9
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    set gap [expr {$direction eq "N" ? $oy0 - $y1 : $y0 - $oy1}]
    if {$gap >= 0 && $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

foreach inst $macros {
  set face [pin_face $inst dout1*]
  set name [$inst getName]
  if {$face ni {N S}} {
    result 0 orientation/$name "read face $face, expected north or south ([$inst getOrient])"
    continue
  }
  lassign [partner $inst $face] other gap
  if {$other eq ""} {
    result 0 orientation/$name "read face $face looks at no SRAM ([$inst getOrient])"
    continue
  }
  set back [expr {$face eq "N" ? "S" : "N"}]
  set ok [expr {[pin_face $other dout1*] eq $back && $gap >= 2 * $macro_halo + $control_channel}]
  result $ok orientation/$name [format "%s, read face %s looks at %s across %.1f um" \
    [$inst getOrient] $face [$other getName] $gap]
}

# Faces that carry only control pins (addr, csb, web, clk0) face a channel
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach face [pin_face $inst csb*] {
    set probe [switch $face {
      E { list $x1 $y0 [expr {$x1 + $control_channel}] $y1 }
      W { list [expr {$x0 - $control_channel}] $y0 $x0 $y1 }
      N { list $x0 $y1 $x1 [expr {$y1 + $control_channel}] }
      S { list $x0 [expr {$y0 - $control_channel}] $x1 $y0 }
    }]
    set blocked {}
    foreach other $macros {
      if {$other ne $inst && [box_gap $probe [box_um [$other getBBox]]] == 0.0} {
        lappend blocked [$other getName]
      }
    }
    result [expr {![llength $blocked]}] channel/[$inst getName]/$face \
      "control face [expr {[llength $blocked] ? "blocked by $blocked" : "clear for $control_channel um"}]"
  }
}

# Data flow: lane 0 tables north of lane 1's, calorimeter pins in their lane's read channel
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  return [box_um [[lindex [$bterm getBPins] 0] getBBox]]
}

# SRAMs that a port group reaches forward through at most depth cells
proc tables_of {lane depth} {
  if {[catch {macros_reached calo${lane}_position* $depth} found]} {
    return {}
  }
  return $found
}

foreach lane {0 1} {
  set tables [tables_of $lane 8]
  if {[llength $tables] != 2} {
    result 0 lanes/$lane "[llength $tables] SRAMs reached from calo${lane}_position within 8 cells"
    continue
  }
  set boxes [lsort -real -index 1 [lmap inst $tables { box_um [$inst getBBox] }]]
  set channel_y0 [lindex $boxes 0 3]
  set channel_y1 [lindex $boxes 1 1]
  set lane_y($lane) $channel_y0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[string match calo${lane}_* [$bterm getName]]} {
      lassign [port_box [$bterm getName]] px0 py0 px1 py1
      if {$py0 < $channel_y0 || $py1 > $channel_y1} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  result [expr {![llength $misplaced]}] lanes/$lane/calorimeter_pins \
    [format "read channel %.1f to %.1f um%s" $channel_y0 $channel_y1 [expr {[llength $misplaced] ? ", outside: [lrange $misplaced 0 3]" : ""}]]
}
if {[info exists lane_y(0)] && [info exists lane_y(1)]} {
  result [expr {$lane_y(0) > $lane_y(1)}] lanes/order "lane 0 north of lane 1"
}

# Pins by side
proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
  lassign $box x0 y0 x1 y1
  set tolerance 0.5
  if {$y0 <= $die_y0 + $tolerance} { return south }
  if {$x0 <= $die_x0 + $tolerance} { return west }
  if {abs($y0 - $notch_y) <= $tolerance && $x0 >= $notch_x - $tolerance} { return notch_south }
  if {abs($x1 - $notch_x) <= $tolerance && $y0 >= $notch_y - $tolerance} { return notch_west }
  if {abs($y1 - $notch_y) <= $tolerance && $x0 >= $notch_x - $tolerance} { return notch_south }
  if {abs($x0 - $notch_x) <= $tolerance && $y0 >= $notch_y - $tolerance} { return notch_west }
  if {$x1 >= $die_x1 - $tolerance} { return east }
  if {$y1 >= $die_y1 - $tolerance} { return north }
  return inside
}

proc expected_side {name} {
  if {[regexp {^strip_hits\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit < 128 ? "notch_south" : "notch_west"}]
  }
  switch -glob $name {
    strip_* - bx_start { return notch_south }
    calo* { return west }
    default { return south }
  }
}

set centre [expr {($die_x0 + $die_x1) / 2}]
set top_signal_level [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    result 0 pins/$name "not placed"
    continue
  }
  set box [box_um [[lindex $pins 0] getBBox]]
  set side [side_of $box]
  set wanted [expected_side $name]
  set notes {}
  set ok [expr {$side eq $wanted}]
  lassign $box px0 py0 px1 py1
  if {$wanted eq "notch_south" && $px0 - $notch_x > $strip_window} {
    set ok 0
    lappend notes [format "%.0f um from the inner corner" [expr {$px0 - $notch_x}]]
  }
  if {$wanted eq "notch_west" && $py0 - $notch_y > $strip_window} {
    set ok 0
    lappend notes [format "%.0f um from the inner corner" [expr {$py0 - $notch_y}]]
  }
  if {[string match clk_* $name] || [string match rst_* $name]} {
    set off [expr {abs(($px0 + $px1) / 2 - $centre)}]
    if {$off > 0.05 * ($die_x1 - $die_x0)} {
      set ok 0
      lappend notes [format "%.0f um off the centre" $off]
    }
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
      set ok 0
      lappend notes "on [[$box getTechLayer] getName]"
    }
  }
  if {!$ok} {
    result 0 pins/$name "on $side, expected $wanted [join $notes {, }]"
  } else {
    incr placed_pins($side)
  }
}
foreach side [lsort [array names placed_pins]] {
  result 1 pins/$side "$placed_pins($side) pins"
}

# Routing layers
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
result [expr {$max_level > 0 && $max_level <= $top_signal_level}] routing/signal_layers \
  "signals routed up to $max_layer, settings $signal_layers"
result [expr {$signal_layers eq "met1-met4"}] routing/settings "signal layers $signal_layers"

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
        incr high_wires
        break
      }
    }
  }
}
result [expr {$high_wires == 0}] routing/signal_wires "$high_wires signal nets with wires above met4"

# Power grid stays out of the notch
set notch_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[to_um [$box xMax]] > $notch_x + 0.01 && [to_um [$box yMax]] > $notch_y + 0.01} {
        incr notch_shapes
      }
    }
  }
}
result [expr {$notch_shapes == 0}] grid/notch "$notch_shapes supply shapes in the notch"

# Every supply pin of every cell and macro is on a supply net
set loose_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend loose_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose_supply]}] grid/supply_pins \
  "[llength $loose_supply] supply pins off the grid [lrange $loose_supply 0 2]"

# Macros lie inside the core, on the manufacturing grid, and overlap nothing
set grid_dbu [expr {max(1, [$tech getManufacturingGrid])}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && !($x1 > $notch_x && $y1 > $notch_y)}]
  lassign [$inst getLocation] lx ly
  set on_grid [expr {$lx % $grid_dbu == 0 && $ly % $grid_dbu == 0}]
  result [expr {$inside && $on_grid}] macros/legal/[$inst getName] \
    [format "at %.3f %.3f, inside the core %s, on the grid %s" $x0 $y0 $inside $on_grid]
}

# Cells stay out of the notch. The global placer leaves a few there for
# legalization to move, so only a legal placement is judged.
set notch_cells 0
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x1 > $notch_x + 0.01 && $y1 > $notch_y + 0.01 && [$inst isPlaced]} {
    incr notch_cells
  }
}
set legal [expr {![catch {check_placement} message]}]
if {$legal} {
  result [expr {$notch_cells == 0}] placement/notch "$notch_cells cells in the notch"
} else {
  info_line placement/notch "$notch_cells cells in the notch before legalization"
}

# Scan
# Walks back from a pin through buffers, inverters and clock gates to a port.
proc root_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set plain {}
set loose_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__s?e?df} $master]} {
    continue
  }
  if {[$inst findITerm SCE] eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  lappend flops $inst
  if {[root_port [$inst findITerm SCE]] ne "scan_enable"} {
    lappend loose_enable [$inst getName]
  }
}
result [expr {[llength $flops] > 0 && ![llength $plain]}] scan/flops \
  "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

# The cell that drives a scan input, through the buffers that repair adds
proc scan_driver {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|dlygate|dlymetal)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Chains: each scan input driven by scan_in or another flop, never its own output
set self_fed 0
set next_of [dict create]
set heads {}
foreach inst $flops {
  set data [$inst findITerm SCD]
  set net [$data getNet]
  if {$net eq "NULL"} {
    incr self_fed
    continue
  }
  set origin [root_port $data]
  if {[string match scan_in* $origin]} {
    lappend heads [list $origin $inst]
    continue
  }
  set driver [scan_driver $data]
  if {$driver eq $inst || $driver eq "" || [$driver findITerm SCE] eq "NULL"} {
    incr self_fed
  } else {
    dict set next_of [$driver getName] $inst
  }
}

set enable_note "[llength $loose_enable] scan flops not enabled from scan_enable [lrange $loose_enable 0 2]"
if {$self_fed == [llength $flops]} {
  if {$chains_expected} {
    result 0 scan/chains "not stitched yet"
    result [expr {![llength $loose_enable]}] scan/enable $enable_note
  } else {
    info_line scan/chains "not stitched yet"
    info_line scan/enable $enable_note
  }
} else {
  result [expr {![llength $loose_enable]}] scan/enable $enable_note
  set lengths {}
  foreach head [lsort -index 0 -dictionary $heads] {
    lassign $head port inst
    set clock [root_port [$inst findITerm CLK]]
    set count 0
    set mixed 0
    while {$inst ne ""} {
      incr count
      if {[root_port [$inst findITerm CLK]] ne $clock} {
        set mixed 1
      }
      set inst [expr {[dict exists $next_of [$inst getName]] ? [dict get $next_of [$inst getName]] : ""}]
    }
    lappend lengths [list $port $clock $count]
    result [expr {!$mixed}] scan/$port "$count flops on $clock"
  }
  set core_lengths {}
  foreach entry $lengths {
    if {[lindex $entry 1] eq "clk_core"} {
      lappend core_lengths [lindex $entry 2]
    }
  }
  result [expr {[llength $lengths] == 16 && $self_fed == 0}] scan/chains \
    "[llength $lengths] chains, [expr {[llength $flops] - $self_fed}] of [llength $flops] flops stitched"
  if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    result [expr {$spread <= 4}] scan/balance "core chains differ by $spread flops"
  }
}

puts "check: $items items, $failures failed"
exit [expr {$failures > 0}]
