# pset clock trees, post-tree repair and legalization
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
read_mode func

# Non-leaf clock nets (the trunks) take the clock range, leaves the signal range.
set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set start [clock seconds]

# Netlist walking
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc is_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
  return [expr {[regexp {^clk_(core|fabric)_} [$inst getName]] || [is_gate $inst]}]
}

# Source port through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc points_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# Free site area in bins of 25 um
# New cells go to bins that hold standard cells and have room, so that none
# lands over a macro (the rows run under them), in the notch, or in a full
# row from where legalization would push it far from its loads.
set bin_size [to_dbu 25]
set free_area [dict create]
set used_bins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin_size + 1) * $bin_size}]} {
    set width [expr {min([$box xMax], ($x / $bin_size + 1) * $bin_size) - $x}]
    dict incr free_area [list [expr {$x / $bin_size}] $j] [expr {$width * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isPlaced]} {
    lassign [centre [$inst getBBox]] x y
    set bin [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
    if {[dict exists $free_area $bin]} {
      dict incr free_area $bin [expr {-[[$inst getBBox] getDX] * [[$inst getBBox] getDY]}]
      dict set used_bins $bin 1
    }
  }
}

# Nearest point in a bin with room, and its bin
proc nearest_room {point area} {
  global free_area used_bins bin_size
  lassign $point x y
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  set best ""
  for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $bin_size} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $used_bins [list $i $j]] || \
            [dict get $free_area [list $i $j]] < $area} {
          continue
        }
        set cx [expr {min(max($x, $i * $bin_size), ($i + 1) * $bin_size - 1)}]
        set cy [expr {min(max($y, $j * $bin_size), ($j + 1) * $bin_size - 1)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $cx $cy]
          set best_bin [list $i $j]
          set best_distance $distance
        }
      }
    }
  }
  return [list $best $best_bin]
}

proc free_point {point area} {
  global free_area
  lassign [nearest_room $point $area] best bin
  dict incr free_area $bin [expr {-$area}]
  return $best
}

# Row segments and taken sites
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $row_segments]] 0]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Sites for a new cell
proc place_cell {inst point} {
  global row_segments site_width row_height row_base taken
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [free_point $point [expr {$width * [$master getHeight]}]] x y
  set target [expr {$x - $width / 2}]
  set row [expr {($y - $row_base) / $row_height}]
  set best ""
  for {set step 0} {$step < 200} {incr step} {
    set row_y [expr {$row_base + ($row + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $row_height}]
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$best ne "" && $dy > $best_distance} {
      break
    }
    if {![dict exists $row_segments $row_y]} {
      continue
    }
    set blocked [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    foreach segment [dict get $row_segments $row_y] {
      lassign $segment x_min x_max orient
      set gap_start $x_min
      foreach used [concat $blocked [list [list $x_max $x_max]]] {
        set left [expr {$x_min + (($gap_start - $x_min + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {$x_min + ((min($x_max, [lindex $used 0]) - $width - $x_min) / $site_width) * $site_width}]
        if {$right >= $left} {
          set snapped [expr {$x_min + round(double($target - $x_min) / $site_width) * $site_width}]
          set cx [expr {min(max($snapped, $left), $right)}]
          set distance [expr {abs($cx - $target) + $dy}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $cx $row_y $orient]
            set best_distance $distance
          }
        }
        set gap_start [expr {max($gap_start, [lindex $used 1])}]
      }
    }
  }
  lassign $best cx row_y orient
  $inst setOrient $orient
  $inst setLocation $cx $row_y
  $inst setPlacementStatus PLACED
  dict lappend taken $row_y [list $cx [expr {$cx + $width}]]
}

# Netlist edits
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc new_cell {master_name name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  place_cell $inst $point
  return $inst
}

# Driver on a new net
proc add_driver {master_name name loads point} {
  set driver [new_cell $master_name $name $point]
  set net [new_clock_net ${name}_clock]
  [output_pin $driver] connect $net
  move_loads $loads $net
  return $driver
}

# Clock gate copies
# A copy takes its scan enable from its registers' branch of the scan-enable
# tree, which lies nearer than the gate's own.
set gate_master sky130_fd_sc_hd__sdlclkp_4
set gate_copies 0
proc copy_gate {gate loads point} {
  global gate_master gate_copies
  incr gate_copies
  set copy [new_cell $gate_master "[$gate getName]_$gate_copies" $point]
  set scan_enable [[$gate findITerm SCE] getNet]
  set port [source_port $scan_enable]
  foreach load $loads {
    set register_enable [[$load getInst] findITerm SCE]
    if {$port ne "" && $register_enable ne "NULL" && [$register_enable getNet] ne "NULL" && \
        [source_port [$register_enable getNet]] eq $port} {
      set scan_enable [$register_enable getNet]
      break
    }
  }
  [$copy findITerm SCE] connect $scan_enable
  [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
  set net [new_clock_net "[[[$gate findITerm GCLK] getNet] getName]_$gate_copies"]
  [$copy findITerm GCLK] connect $net
  move_loads $loads $net
  return $copy
}

# Bisection of items {x y payload} at the median of the longer side, down
# to parts of at most size items within span (um, half perimeter)
proc bisect {items size span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || [llength $items] <= $size && [to_um [expr {$width + $height}]] <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {max(2, int(ceil([llength $items] / double($size))))}]
  set half [expr {max(1, [llength $items] * ($parts / 2) / $parts)}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

proc pin_items {pins} {
  return [lmap pin $pins { list {*}[centre [[$pin getInst] getBBox]] $pin }]
}

proc item_payloads {items} {
  return [lmap item $items { lindex $item 2 }]
}

# Sinks of clk_core by group
set core_net [[$block findBTerm clk_core] getNet]
set groups [dict create]
foreach iterm [input_loads $core_net] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
      if {[is_gate [$load getInst]]} {
        error "clock gate [[$load getInst] getName] behind another gate"
      }
      dict lappend groups [list gate [$inst getName]] $load
    }
  } elseif {[$inst isBlock]} {
    dict lappend groups [list sram [$inst getName]/[[$iterm getMTerm] getName]] $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    dict lappend groups free $iterm
  } else {
    error "clk_core drives [$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Leaf clusters
# Each cluster gets a driver beside it, a copy of its clock gate or a clock
# buffer, so that every sink sits one cell below a tap, gated or not. The
# gate is about as strong as a clkbuf_4, so its clusters are smaller.
set leaf_master sky130_fd_sc_hd__clkbuf_8
set leaf_drivers {}
set leaf_count 0
dict for {group pins} $groups {
  lassign $group kind name
  switch $kind {
    gate {
      set gate [$block findInst $name]
      set clusters [bisect [pin_items $pins] 8 100]
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
      place_cell $gate [points_centre [lindex $clusters 0]]
      [$gate findITerm CLK] disconnect
      lappend leaf_drivers $gate
      foreach cluster [lrange $clusters 1 end] {
        lappend leaf_drivers [copy_gate $gate [item_payloads $cluster] [points_centre $cluster]]
      }
    }
    sram {
      incr leaf_count
      lappend leaf_drivers [add_driver sky130_fd_sc_hd__clkbuf_4 clk_core_sram_$leaf_count $pins \
        [centre [[lindex $pins 0] getBBox]]]
    }
    free {
      foreach cluster [bisect [pin_items $pins] 12 100] {
        incr leaf_count
        lappend leaf_drivers [add_driver $leaf_master clk_core_leaf_$leaf_count [item_payloads $cluster] \
          [points_centre $cluster]]
      }
    }
  }
}
puts "[llength $leaf_drivers] leaf drivers, $gate_copies of them clock gate copies"

# Regions
# The core is halved across its longer side until no region is wider than
# 560 um, an even number of times, since every halving puts an inverter on
# the way to the taps. With 300 um there were six inverters, and the latest
# sink came 3.529 ns after the clock at the slow corner on placement
# parasitics (r20's placement; r16 gave 3.554 ns on its routed max-RC
# parasitics). The 4 x 4 regions of 540 x 471 um leave four.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
set columns 1
set rows 1
set splits 0
while {$splits % 2 || [to_um [expr {max($core_width / $columns, $core_height / $rows)}]] > 560} {
  if {$core_width / $columns >= $core_height / $rows} {
    set columns [expr {2 * $columns}]
  } else {
    set rows [expr {2 * $rows}]
  }
  incr splits
}
puts [format "%d x %d regions of %.0f x %.0f um" $columns $rows \
  [to_um [expr {$core_width / $columns}]] [to_um [expr {$core_height / $rows}]]]

# Taps of up to 12 leaf drivers within 300 um (half perimeter)
# In the larger regions a group of twelve could straddle a lane's tables,
# and its tap, kept off the macros, then sat on one side of them: r20's
# tap_15 drove gates 455 um apart, and after the slew split its copy drove
# one of them over 450 um of signal-layer wire with 0.62 ns of slew, which
# put the latest sink at 3.857 ns on the routed max-RC parasitics.
set region_drivers [dict create]
foreach driver $leaf_drivers {
  set point [centre [$driver getBBox]]
  lassign $point x y
  set i [expr {min($columns - 1, max(0, int(($x - $core_x) * $columns / $core_width)))}]
  set j [expr {min($rows - 1, max(0, int(($y - $core_y) * $rows / $core_height)))}]
  dict lappend region_drivers [list $i $j] [list {*}$point [clock_input $driver]]
}
set taps [dict create]
set tap_count 0
dict for {region items} $region_drivers {
  foreach part [bisect $items 12 300] {
    incr tap_count
    dict lappend taps $region [add_driver sky130_fd_sc_hd__clkbuf_16 clk_core_tap_$tap_count \
      [item_payloads $part] [points_centre $part]]
  }
}
puts "$tap_count taps in [dict size $taps] regions"

# Trunk
# A binary H-tree of inverters over the regions: the node at the centre of
# a rectangle drives the nodes of its halves, split across the longer side,
# and the last nodes drive the taps. Every tap sits behind the same number
# of inverters, one for each halving.
set trunk_master sky130_fd_sc_hd__clkinv_16
set trunk_fanout 4
set trunk_count 0

# met5 straps
set met5 [[ord::get_db_tech] findLayer met5]
set met5_straps [met5_straps]
set trunk_gap [expr {2 * [$met5 getWidth] + 4 * [$met5 getSpacing]}]

# Middles of the gaps between two met5 straps over x that hold a trunk leg
proc gap_middles {x} {
  global met5_straps trunk_gap
  set middles {}
  set below ""
  foreach strap $met5_straps {
    lassign $strap y0 y1 x0 x1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    if {$below ne "" && $y0 - $below >= $trunk_gap} {
      lappend middles [expr {($below + $y0) / 2}]
    }
    set below $y1
  }
  return $middles
}

# Inner corner of the core's L
lassign [notch_corner] notch_x notch_y
set core_notch_x [expr {$notch_x - [to_dbu $core_margin_x]}]
set core_notch_y [expr {$notch_y - [to_dbu $core_margin_y]}]

# Node site of the rectangle x0..x1, y0..y1
# A centre in the notch goes to the nearest point of the rectangle in the
# core, and y goes to the middle of a met5 strap gap, so that the node's
# horizontal legs have a met5 track clear of the straps and of the notch and
# die edges. In r10 the north-east node was legalized onto the notch's edge,
# where its legs found no met5 track and ran on met3.
proc trunk_point {x0 y0 x1 y1} {
  global core_notch_x core_notch_y trunk_master row_segments row_base row_height bin_size
  set x [expr {round(($x0 + $x1) / 2)}]
  set y [expr {round(($y0 + $y1) / 2)}]
  if {$x >= $core_notch_x && $y >= $core_notch_y} {
    set moves {}
    if {$y0 < $core_notch_y} {
      lappend moves [list [expr {$y - $core_notch_y}] $x [expr {$core_notch_y - 1}]]
    }
    if {$x0 < $core_notch_x} {
      lappend moves [list [expr {$x - $core_notch_x}] [expr {$core_notch_x - 1}] $y]
    }
    if {[llength $moves]} {
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set master [[ord::get_db] findMaster $trunk_master]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  lassign [nearest_room [list $x $y] $area] point
  lassign $point x y
  set middles [lmap middle [gap_middles $x] { list [expr {abs($middle - $y)}] $middle }]
  foreach entry [lsort -integer -index 0 $middles] {
    if {[lindex $entry 0] > 2 * $bin_size} {
      break
    }
    set snapped [list $x [lindex $entry 1]]
    set row_y [expr {$row_base + ([lindex $entry 1] - $row_base) / $row_height * $row_height}]
    set on_row 0
    if {[dict exists $row_segments $row_y]} {
      foreach segment [dict get $row_segments $row_y] {
        lassign $segment segment_x0 segment_x1
        set on_row [expr {$on_row || ($x > $segment_x0 - $bin_size && $x < $segment_x1 + $bin_size)}]
      }
    }
    if {$on_row && [lindex [nearest_room $snapped $area] 0] eq $snapped} {
      return $snapped
    }
  }
  return $point
}

# Returns {input_pins point inverters} of the subtree over the regions
# i0..i1-1, j0..j1-1, or {} if they hold no taps.
proc build_trunk {i0 j0 i1 j1} {
  global taps core_x core_y core_width core_height columns rows trunk_master trunk_count trunk_fanout
  set x0 [expr {$core_x + $i0 * $core_width / double($columns)}]
  set x1 [expr {$core_x + $i1 * $core_width / double($columns)}]
  set y0 [expr {$core_y + $j0 * $core_height / double($rows)}]
  set y1 [expr {$core_y + $j1 * $core_height / double($rows)}]
  if {$i1 - $i0 == 1 && $j1 - $j0 == 1} {
    if {![dict exists $taps [list $i0 $j0]]} {
      return {}
    }
    set point [list [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]]
    return [list [lmap tap [dict get $taps [list $i0 $j0]] { $tap findITerm A }] $point 0]
  }
  set middle_i [expr {($i0 + $i1) / 2}]
  set middle_j [expr {($j0 + $j1) / 2}]
  # Over 1.5 mm a side, both halvings happen at once, and each quarter gets
  # an inverter of its own beside the node to drive its 1 mm leg. Through
  # a node that drove both legs of a halving, the south half of the L came
  # 0.25 ns later than the north, whose other quarter is the notch.
  set quarters [expr {$i1 - $i0 > 1 && $j1 - $j0 > 1 && [to_um [expr {min($x1 - $x0, $y1 - $y0)}]] > 1500}]
  if {$quarters} {
    set parts [list [list $i0 $j0 $middle_i $middle_j] [list $middle_i $j0 $i1 $middle_j] \
      [list $i0 $middle_j $middle_i $j1] [list $middle_i $middle_j $i1 $j1]]
  } elseif {$i1 - $i0 > 1 && ($x1 - $x0 >= $y1 - $y0 || $j1 - $j0 == 1)} {
    set parts [list [list $i0 $j0 $middle_i $j1] [list $middle_i $j0 $i1 $j1]]
  } else {
    set parts [list [list $i0 $j0 $i1 $middle_j] [list $i0 $middle_j $i1 $j1]]
  }
  set children {}
  foreach part $parts {
    set child [build_trunk {*}$part]
    if {[llength $child]} {
      lappend children [list $part {*}$child]
    }
  }
  if {![llength $children]} {
    return {}
  }
  set depths [lsort -unique [lmap child $children { lindex $child 3 }]]
  if {[llength $depths] != 1} {
    error "uneven trunk below regions $i0 $j0 to $i1 $j1: $depths"
  }
  set name clk_core_node_${i0}_${j0}_${i1}_${j1}
  set point [trunk_point $x0 $y0 $x1 $y1]
  incr trunk_count
  set node [add_driver $trunk_master $name {} $point]
  set node_net [[output_pin $node] getNet]
  # The legs' inverters go beside the node in its row, in the same strap gap.
  # A quarter whose node has copies gets a leg inverter for each of them,
  # because one inverter driving three legs of about 1 mm had 0.55 ns of
  # slew, over the SDC's 0.45 ns cap on clock slew. The leg inverters are
  # then loads of the node like any other, so that over trunk_fanout of
  # them the node gets copies beside it (one node driving eleven had
  # 0.47 ns).
  set width [[[ord::get_db] findMaster $trunk_master] getWidth]
  set offset 0
  set node_pins {}
  foreach child $children {
    lassign $child part pins
    if {$quarters} {
      set leg_name ${name}_[join $part _]
      foreach pin $pins {
        incr trunk_count
        set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
        set leg_point [list [expr {[lindex $point 0] + $offset * $width}] [lindex $point 1]]
        set leg [add_driver $trunk_master $leg_name [list $pin] $leg_point]
        lappend node_pins [$leg findITerm A]
        set leg_name ${name}_[join $part _]_$trunk_count
      }
    } else {
      lappend node_pins {*}$pins
    }
  }
  # A node drives at most trunk_fanout loads. Over that, its loads are
  # bisected by place and each part past the first gets a copy of the node
  # inverter at its own centre, driven by the node's parent in parallel. The
  # last node over the lane-0 selection logic drove 20 taps (0.42 pF): its
  # 0.41 ns slew made it and its taps the slowest stage of the tree, and
  # set the latest sink at 3.614 ns at the slow corner (r12's trees). With
  # the larger regions, ten loads a node left 0.44 ns of slew on nodes with
  # five legs of 300 to 500 um and the latest sink at 3.343 ns; with four,
  # no trunk node is above 0.36 ns and the latest sink comes at 3.180 ns
  # (placement parasitics, r20's placement).
  set inputs [list [$node findITerm A]]
  if {[llength $node_pins] <= $trunk_fanout} {
    foreach pin $node_pins {
      $pin connect $node_net
    }
  } else {
    set groups [bisect [pin_items $node_pins] $trunk_fanout 1e9]
    foreach pin [item_payloads [lindex $groups 0]] {
      $pin connect $node_net
    }
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      incr trunk_count
      set group_xs [lmap item $group { lindex $item 0 }]
      set group_ys [lmap item $group { lindex $item 1 }]
      set copy_point [trunk_point [tcl::mathfunc::min {*}$group_xs] [tcl::mathfunc::min {*}$group_ys] \
        [tcl::mathfunc::max {*}$group_xs] [tcl::mathfunc::max {*}$group_ys]]
      set copy_inst [add_driver $trunk_master ${name}_copy$copy [item_payloads $group] $copy_point]
      lappend inputs [$copy_inst findITerm A]
    }
    puts "$name: [llength $node_pins] loads in [llength $groups] parts"
  }
  return [list $inputs $point [expr {$depths + 1 + $quarters}]]
}
lassign [build_trunk 0 0 $columns $rows] top_pins top_point inverters
puts "trunk: $trunk_count inverters, $inverters on the way to every tap"

# Stem end
# The top node and its copies get a clkbuf_16 of their own at the top
# point. Driven straight from the port buffer over the 1 mm stem, three of
# them left it 0.52 ns of slew.
if {[llength $top_pins] > 1} {
  set top_pins [list [[add_driver sky130_fd_sc_hd__clkbuf_16 clk_core_stem_end $top_pins $top_point] findITerm A]]
}

# Port buffers
# The clk_core port buffer drives the stem to the top node, about 1 mm from
# the south edge's centre. A stem over 1.5 mm gets inverter pairs.
set bterm [$block findBTerm clk_core]
set port_point [centre [[lindex [$bterm getBPins] 0] getBBox]]
set stem_length [to_um [expr {abs([lindex $top_point 0] - [lindex $port_point 0]) + \
  abs([lindex $top_point 1] - [lindex $port_point 1])}]]
set repeaters [expr {2 * int($stem_length / 1500)}]
for {set repeater $repeaters} {$repeater > 0} {incr repeater -1} {
  set fraction [expr {double($repeater) / ($repeaters + 1)}]
  set point [lmap from $port_point to $top_point { expr {round($from + $fraction * ($to - $from))} }]
  set top_pins [list [[add_driver $trunk_master clk_core_stem_$repeater $top_pins $point] findITerm A]]
}
set port_buffer [add_driver sky130_fd_sc_hd__clkbuf_16 clk_core_port_buffer $top_pins $port_point]
[$port_buffer findITerm A] connect $core_net
puts [format "stem %.0f um with %d inverters" $stem_length $repeaters]

# clk_fabric's port buffer drives the leaf buffers of its 141 registers
# directly, which lie within 700 um of its pin beside the AHB slave.
set fabric_net [[$block findBTerm clk_fabric] getNet]
set fabric_pins [input_loads $fabric_net]
set bterm [$block findBTerm clk_fabric]
set fabric_buffer [add_driver sky130_fd_sc_hd__clkbuf_16 clk_fabric_port_buffer {} \
  [centre [[lindex [$bterm getBPins] 0] getBBox]]]
foreach cluster [bisect [pin_items $fabric_pins] 12 100] {
  incr leaf_count
  set driver [add_driver $leaf_master clk_fabric_leaf_$leaf_count [item_payloads $cluster] [points_centre $cluster]]
  [$driver findITerm A] connect [[output_pin $fabric_buffer] getNet]
  lappend leaf_drivers $driver
}
[$fabric_buffer findITerm A] connect $fabric_net

# Legalization around the tree
# The rows are nearly full in the lanes: locked there alone, the tree's
# cells could only be legalized up to 1 mm away. They are locked on their
# sites instead, and the logic moves aside.
proc legalize_around_tree {} {
  global block
  set tree {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_tree_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend tree $inst
    }
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $tree {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_around_tree
set ::clock_tree_built 1
read_mode func

# Registers that legalization moved over 100 um from their leaf driver go
# to the nearest driver of their own clock with room (8 registers on a gate,
# 12 on a buffer).
proc rehang_far_registers {} {
  global block
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      dict lappend drivers [[[$inst findITerm GATE] getNet] getName] $inst
    } elseif {[regexp {^(clk_core|clk_fabric)_leaf_} [$inst getName] -> clock]} {
      dict lappend drivers $clock $inst
    }
  }
  set moved 0
  dict for {clock cells} $drivers {
    set room [dict create]
    foreach driver $cells {
      dict set room $driver [expr {([is_gate $driver] ? 8 : 12) - [llength [input_loads [[output_pin $driver] getNet]]]}]
    }
    foreach driver $cells {
      lassign [centre [$driver getBBox]] driver_x driver_y
      foreach load [input_loads [[output_pin $driver] getNet]] {
        lassign [centre [[$load getInst] getBBox]] x y
        set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best_distance <= [to_dbu 100]} {
          continue
        }
        set best $driver
        foreach other $cells {
          lassign [centre [$other getBBox]] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$distance < $best_distance && [dict get $room $other] > 0} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best ne $driver} {
          move_loads [list $load] [[output_pin $best] getNet]
          dict incr room $best -1
          dict incr room $driver
          incr moved
        }
      }
    }
  }
  puts "$moved registers moved to a nearer leaf driver"
}
rehang_far_registers

# Clock-pin slew
# A leaf driver or tap whose loads see more than 0.20 ns of slew at the
# slow corner (for 0.15 ns at the typical one) is split in two on the same
# input net.
proc split_slow {drivers} {
  global leaf_count
  estimate_parasitics -placement
  set count 0
  foreach driver $drivers {
    set loads [input_loads [[output_pin $driver] getNet]]
    set worst 0.0
    foreach load $loads {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 0.20 || [llength $loads] < 2} {
      continue
    }
    set part [lindex [bisect [pin_items $loads] [expr {([llength $loads] + 1) / 2}] 1e9] 1]
    if {[is_gate $driver]} {
      set copy [copy_gate $driver [item_payloads $part] [points_centre $part]]
    } else {
      incr leaf_count
      set copy [add_driver [[$driver getMaster] getName] "[$driver getName]_$leaf_count" \
        [item_payloads $part] [points_centre $part]]
    }
    [clock_input $copy] connect [[clock_input $driver] getNet]
    incr count
  }
  return $count
}
puts "[split_slow $leaf_drivers] leaf drivers split for slew"
puts "[split_slow [concat {*}[dict values $taps]]] taps split for slew"
legalize_around_tree

# Arrivals by kind of sink
proc report_tree {title} {
  global block
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
        continue
      }
      set driver [[net_driver [$iterm getNet]] getInst]
      set kind [expr {[$inst isBlock] ? "SRAM" : ([is_gate $driver] ? "gated" : "free")}]
      if {[string match clk_fabric* [$driver getName]]} {
        set kind clk_fabric
      }
      dict lappend arrivals $kind [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  puts "$title (slow corner, rising edge, ns)"
  dict for {kind values} $arrivals {
    set values [lsort -real $values]
    puts [format "  %-10s %5d pins, min %.3f median %.3f max %.3f" $kind [llength $values] \
      [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
  }
  report_clock_skew -digits 3
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}

# Port registers
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival at all the clock's registers (the middle of early and late), at
# each corner; the stage compares late arrivals at the slow corner. A free register hangs on a clkbuf_8 leaf driver and a gated
# one on a clock-gate copy, which takes about 0.15 ns more at the slow
# corner (medians 3.184 and 3.337 ns after this stage's repair), so free
# registers come earliest. At r13's sign-off the earliest of them, 0.578 ns
# before a mean of 3.150 ns, was a delay-line register that captures an
# SRAM's read data; 3 of 385 were over. The registers on paths from or to
# the data ports and the SRAMs' pins are taken here, and a free leaf driver
# of clk_core with one of them more than 0.25 ns before the mean gets a
# clkbuf_4 ahead of it, if its latest sink then stays 0.1 ns inside the
# insertion limit of 3.5 ns.
proc path_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
}

proc port_register_pins {} {
  set cells [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach end [path_ends -from $port] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
      }
    } else {
      foreach end [path_ends -to $port] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        foreach end [path_ends -through $pin] {
          dict set cells [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
        }
      } else {
        foreach end [path_ends -to $pin] {
          dict set cells [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
        }
      }
    }
  }
  set clock_pins {}
  foreach cell [dict keys $cells] {
    set cell [get_cells $cell]
    if {$cell eq "" || [string match *sram* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] && "clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# Late arrivals at the slow corner: with both corners loaded, the early
# ones here are the fast corner's.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc delay_early_port_registers {} {
  global block
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *sram* $ref] || [string match *dlclkp* $ref] || \
        "clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set ports [port_register_pins]
  set drivers [dict create]
  set earliest 0.0
  foreach pin $ports {
    set early [expr {$mean - [late_arrival $pin]}]
    set earliest [expr {max($earliest, $early)}]
    if {$early <= 0.25} {
      continue
    }
    set driver [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    if {[regexp {^clk_core_leaf_} [$driver getName]]} {
      dict set drivers [$driver getName] $driver
    }
  }
  set delayed 0
  dict for {name driver} $drivers {
    set latest 0.0
    foreach load [input_loads [[output_pin $driver] getNet]] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest + 0.3 > 3.4} {
      continue
    }
    set input_net [[clock_input $driver] getNet]
    set delay [add_driver sky130_fd_sc_hd__clkbuf_4 clk_core_delay_[incr delayed] [list [clock_input $driver]] [centre [$driver getBBox]]]
    [$delay findITerm A] connect $input_net
  }
  puts [format "mean clk_core arrival %.3f ns at %d registers; %d on port and SRAM paths, the earliest %.3f ns before the mean; %d leaf drivers delayed" \
    $mean $count [llength $ports] $earliest $delayed]
}
delay_early_port_registers
legalize_around_tree

estimate_parasitics -placement
report_tree "clock tree, before repair"

# Placed cells and their masters
proc placed_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# A plain legalization pushed logic up to 200 um away to make room for
# repair's cells, which undid the repair. The cells that were there before
# are locked while the new and resized ones find sites, and only if that
# fails does the rest of the logic move. The tree stays put either way.
proc legalize_changes {before} {
  global block
  set tree {}
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || \
        [dict get $before $name] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[is_tree_cell $inst]} {
      lappend tree $inst
    } else {
      lappend logic $inst
    }
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement -max_displacement {1000 200}}]
  foreach inst $logic {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    detailed_placement -max_displacement {1000 200}
  }
  foreach inst $tree {
    $inst setPlacementStatus PLACED
  }
}

# Repair
# Hold is repaired at both corners with margin, since sign-off extracts
# afresh and reads each corner alone.
set before_repair [placed_masters]
repair_design -slew_margin 20 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 20

# Hold buffers load some wide mask nets past the slew limit. As in
# placement, the test ports are set free for the repair, which otherwise
# passes over the nets that case analysis holds constant.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports

# Legalization
legalize_changes $before_repair

# Repair runs again on the legal placement, and its own buffers are
# legalized in turn.
estimate_parasitics -placement
set before_repair [placed_masters]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
legalize_changes $before_repair
rehang_far_registers
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree "clock tree, after repair and legalization"
report_check_types -max_slew -max_capacitance -violators
report_design_area
puts "clock tree stage took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)
