# pset routing guides: the gcell grid, guides written by gcell, and the detours around the notch
# Sourced by route.tcl and eco.tcl after a global route.

# Guides by gcell
# Nodes are {level x y}: a routing level and a gcell's column and row.
proc gcell_grid {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set xs [concat [[$block getGCellGrid] getGridX] [$die xMax]]
  set ys [concat [[$block getGCellGrid] getGridY] [$die yMax]]
  lassign [notch_corner] notch_x notch_y
  for {set first_column 0} {([lindex $xs $first_column] + [lindex $xs $first_column+1]) / 2 <= $notch_x} {incr first_column} {}
  for {set first_row 0} {([lindex $ys $first_row] + [lindex $ys $first_row+1]) / 2 <= $notch_y} {incr first_row} {}
  return [dict create xs $xs ys $ys pitch [expr {[lindex $xs 1] - [lindex $xs 0]}] \
    columns [expr {[llength $xs] - 1}] rows [expr {[llength $ys] - 1}] first_column $first_column first_row $first_row]
}

proc gcell_of {grid x y} {
  dict with grid {
    return [list [expr {min($columns - 1, $x / $pitch)}] [expr {min($rows - 1, $y / $pitch)}]]
  }
}

proc in_notch {grid x y} {
  dict with grid {
    return [expr {$x >= $first_column && $y >= $first_row}]
  }
}

proc horizontal_levels {} {
  set tech [ord::get_db_tech]
  set levels {}
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    if {[[$tech findRoutingLayer $level] getDirection] eq "HORIZONTAL"} {
      lappend levels $level
    }
  }
  return $levels
}

# Gcells of a net's pins
proc pin_cells {grid net} {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  set cells [dict create]
  foreach box $boxes {
    dict set cells [gcell_of $grid [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
  }
  return $cells
}

# A net's guides replaced by the nodes, one guide per run along the layer's
# direction
proc write_guides {grid net nodes} {
  set tech [ord::get_db_tech]
  set horizontal [horizontal_levels]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set runs [dict create]
  foreach node $nodes {
    lassign $node level x y
    if {$level in $horizontal} {
      dict lappend runs [list $level y $y] $x
    } else {
      dict lappend runs [list $level x $x] $y
    }
  }
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  dict for {key positions} $runs {
    lassign $key level axis line
    set layer [$tech findRoutingLayer $level]
    set positions [lsort -integer -unique $positions]
    set start [lindex $positions 0]
    set previous $start
    foreach position [concat [lrange $positions 1 end] end] {
      if {$position ne "end" && $position == $previous + 1} {
        set previous $position
        continue
      }
      if {$axis eq "y"} {
        set box [odb::Rect -args [lindex $xs $start] [lindex $ys $line] [lindex $xs $previous+1] [lindex $ys $line+1]]
      } else {
        set box [odb::Rect -args [lindex $xs $line] [lindex $ys $start] [lindex $xs $line+1] [lindex $ys $previous+1]]
      }
      odb::dbGuide_create $net $layer $layer $box 0
      set start $position
      set previous $position
    }
  }
}

proc find_root {parents_name node} {
  upvar $parents_name parents
  while {[dict get $parents $node] ne $node} {
    set node [dict get $parents $node]
  }
  return $node
}

# Guides around the notch
# The global router prices a blocked gcell like a full one, so where the
# gcells around the notch's corner overflow it cuts through the notch, with
# or without capacity there (24 nets with the notch closed up to its edges,
# r10's trees). Guide cells whose centre lies in the notch are dropped,
# except at the net's own pins, and the pieces left are joined again around
# the corner on met3 and met4, or on met5 and met4 for a net routed on met5.
proc notch_detours {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [gcell_grid]
  set horizontal_levels [horizontal_levels]
  set met3 [[$tech findLayer met3] getRoutingLevel]
  set met4 [[$tech findLayer met4] getRoutingLevel]
  set met5 [[$tech findLayer met5] getRoutingLevel]
  set notch_x0 [lindex [dict get $grid xs] [dict get $grid first_column]]
  set notch_y0 [lindex [dict get $grid ys] [dict get $grid first_row]]
  set corner_x [expr {[dict get $grid first_column] - 1}]
  set corner_y [expr {[dict get $grid first_row] - 1}]

  set redrawn {}
  set dropped 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    set crossing 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
        set crossing 1
        break
      }
    }
    if {!$crossing} {
      continue
    }
    set pins [pin_cells $grid $net]

    # Guide cells outside the notch
    set nodes [dict create]
    set top 0
    set cut 0
    foreach guide $guides {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set top [expr {max($top, $level)}]
      lassign [gcell_of $grid [$box xMin] [$box yMin]] x0 y0
      lassign [gcell_of $grid [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] x1 y1
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          if {[in_notch $grid $x $y] && ![dict exists $pins "$x $y"]} {
            incr cut
          } else {
            dict set nodes [list $level $x $y] 1
          }
        }
      }
    }
    if {!$cut} {
      continue
    }
    incr dropped $cut
    lappend redrawn [$net getName]

    # Pieces, along each layer's direction and through vias
    set parents [dict create]
    foreach node [dict keys $nodes] {
      dict set parents $node $node
    }
    foreach node [dict keys $nodes] {
      lassign $node level x y
      if {$level in $horizontal_levels} {
        set neighbours [list [list $level [expr {$x + 1}] $y]]
      } else {
        set neighbours [list [list $level $x [expr {$y + 1}]]]
      }
      lappend neighbours [list [expr {$level + 1}] $x $y]
      foreach neighbour $neighbours {
        if {[dict exists $nodes $neighbour]} {
          dict set parents [find_root parents $node] [find_root parents $neighbour]
        }
      }
    }

    # Pieces that hold pins
    set pieces [dict create]
    foreach node [dict keys $nodes] {
      if {[dict exists $pins [lrange $node 1 2]]} {
        dict set pieces [find_root parents $node] [dict create]
      }
    }
    set kept [dict create]
    foreach node [dict keys $nodes] {
      set root [find_root parents $node]
      if {[dict exists $pieces $root]} {
        dict set kept $node 1
        dict set pieces $root [lrange $node 1 2] 1
      }
    }

    # Joins, nearest piece first
    set horizontal [expr {$top >= $met5 ? $met5 : $met3}]
    set vertical $met4
    set roots [dict keys $pieces]
    set tree [dict get $pieces [lindex $roots 0]]
    set others [lrange $roots 1 end]
    while {[llength $others]} {
      set best ""
      foreach root $others {
        foreach cell_b [dict keys [dict get $pieces $root]] {
          lassign $cell_b bx by
          foreach cell_a [dict keys $tree] {
            lassign $cell_a ax ay
            set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $root $ax $ay $bx $by]
            }
          }
        }
      }
      lassign $best distance root ax ay bx by

      set ways {}
      foreach path [list [list $ax $ay $bx $ay $bx $by] [list $ax $ay $ax $by $bx $by] \
          [list $ax $ay $corner_x $ay $corner_x $by $bx $by] [list $ax $ay $ax $corner_y $bx $corner_y $bx $by]] {
        set path_nodes {}
        set length 0
        set clear 1
        foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
          set level [expr {$y0 == $y1 ? $horizontal : $vertical}]
          set steps [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          incr length $steps
          for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 > $x0 ? $step : ($x1 < $x0 ? -$step : 0))}]
            set y [expr {$y0 + ($y1 > $y0 ? $step : ($y1 < $y0 ? -$step : 0))}]
            if {[in_notch $grid $x $y] && ![dict exists $pins "$x $y"]} {
              set clear 0
            }
            lappend path_nodes [list $level $x $y]
          }
        }
        if {$clear} {
          lappend ways [list $length $path_nodes]
        }
      }
      if {![llength $ways]} {
        error "no way around the notch for [$net getName]"
      }
      set path_nodes [lindex [lsort -integer -index 0 $ways] 0 1]

      # Via stacks at both ends, from the nearest layer of the pieces
      foreach end [list [lindex $path_nodes 0] [lindex $path_nodes end]] {
        lassign $end end_level x y
        set nearest ""
        foreach node [dict keys $kept] {
          lassign $node level node_x node_y
          if {$node_x == $x && $node_y == $y && ($nearest eq "" || abs($level - $end_level) < abs($nearest - $end_level))} {
            set nearest $level
          }
        }
        if {$nearest ne ""} {
          for {set level [expr {min($nearest, $end_level)}]} {$level <= max($nearest, $end_level)} {incr level} {
            lappend path_nodes [list $level $x $y]
          }
        }
      }
      foreach node $path_nodes {
        if {![dict exists $kept $node]} {
          dict set kept $node 1
          incr added
        }
        dict set tree [lrange $node 1 2] 1
      }
      foreach cell [dict keys [dict get $pieces $root]] {
        dict set tree $cell 1
      }
      set others [lsearch -all -inline -not -exact $others $root]
    }
    write_guides $grid $net [dict keys $kept]
  }
  puts "[llength $redrawn] nets redrawn around the notch ([lrange $redrawn 0 3]), $dropped guide cells dropped, $added added"
}

# The trunk rule taken off its nets around an incremental global route, which
# otherwise drops it net by net where gcells overflow (GRT-0273), and put
# back for the detailed router
proc trunk_rule_off {rule} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      $net setNonDefaultRule NULL
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_rule_on {rule nets} {
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "[llength $nets] trunk nets under the [$rule getName] rule again"
}

# Gcells whose centre lies inside an SRAM, whose obstructions cover met1 to
# met4
proc macro_gcells {grid} {
  set cells [dict create]
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x 0} {$x < [dict get $grid columns]} {incr x} {
      set centre_x [expr {([lindex $xs $x] + [lindex $xs $x+1]) / 2}]
      if {$centre_x <= [$box xMin] || $centre_x >= [$box xMax]} {
        continue
      }
      for {set y 0} {$y < [dict get $grid rows]} {incr y} {
        set centre_y [expr {([lindex $ys $y] + [lindex $ys $y+1]) / 2}]
        if {$centre_y > [$box yMin] && $centre_y < [$box yMax]} {
          dict set cells [list $x $y] 1
        }
      }
    }
  }
  return $cells
}

# True when no node of a guide lies in the notch and none below met5 lies
# in an SRAM's gcells
proc legs_clear {grid macro_cells met4 nodes} {
  foreach node $nodes {
    lassign $node level x y
    if {[in_notch $grid $x $y]} {
      return 0
    }
    if {$level <= $met4 && [dict exists $macro_cells [list $x $y]]} {
      return 0
    }
  }
  return 1
}
