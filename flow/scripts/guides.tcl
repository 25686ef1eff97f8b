# pset routing guides: the gcell grid, guides written by gcell, and the detours around the notch and the SRAMs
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

# Guides around the notch and the SRAMs
# The global router prices a blocked gcell like a full one, so where the
# gcells around a blocked area overflow it cuts through it, with or without
# capacity there: 24 nets cut through the notch with the notch closed up to
# its edges (r10's trees), and 15 signal nets had guides across the delay
# SRAMs, whose obstructions cover met1 to met4, and the detailed router
# followed them into 340 shorts with the macros (r13). Guide cells whose
# centre lies in the notch, and cells on met1 to met4 whose centre lies in
# an SRAM, are dropped, except at the net's own pins. The pieces left that
# hold pins are joined again, nearest first, by the cheapest way through
# gcells clear of both, on met3 and met4, or on met5 and met4 for a net
# routed on met5 (met5 may cross an SRAM; met4 may not).

# Blocked gcells as an array of flags by column and row: 1 for the notch,
# 2 for an SRAM
proc blocked_cells {grid} {
  set cells [dict create]
  dict for {cell flag} [macro_gcells $grid] {
    dict set cells $cell 2
  }
  for {set x [dict get $grid first_column]} {$x < [dict get $grid columns]} {incr x} {
    for {set y [dict get $grid first_row]} {$y < [dict get $grid rows]} {incr y} {
      dict set cells [list $x $y] 1
    }
  }
  return $cells
}

# True when a node may carry a guide. The flags are bits: 1 for the notch,
# which is closed on every level, 2 for an SRAM, closed below met5, both open
# at the net's own pins, and 4 for met5 closed even at the pins.
proc node_free {blocked pins met5 level x y} {
  if {![dict exists $blocked [list $x $y]]} {
    return 1
  }
  set flags [dict get $blocked [list $x $y]]
  if {$level >= $met5 && ($flags & 4)} {
    return 0
  }
  if {[dict exists $pins [list $x $y]]} {
    return 1
  }
  if {$flags & 1} {
    return 0
  }
  return [expr {!($flags & 2) || $level >= $met5}]
}

# The cheapest way from any gcell of the tree to any gcell of the targets,
# moving along x on the horizontal level and along y on met4, with a turn
# costing four steps and a step along x into a held cell held_cost more,
# inside the box {x0 y0 x1 y1}. Returns the cells of the way as
# {x y direction}, direction h or v, from the tree's end, or an empty list.
proc join_path {blocked pins met5 horizontal vertical tree targets box {held {}} {held_cost 0}} {
  lassign $box bx0 by0 bx1 by1
  set turn 4
  array set cost {}
  array set parent {}
  set buckets [dict create]
  foreach cell [dict keys $tree] {
    lassign $cell x y
    foreach {direction level} [list h $horizontal v $vertical] {
      if {[node_free $blocked $pins $met5 $level $x $y]} {
        set cost($x,$y,$direction) 0
        set parent($x,$y,$direction) ""
        dict lappend buckets 0 [list $x $y $direction]
      }
    }
  }
  set current 0
  while {[dict size $buckets]} {
    if {![dict exists $buckets $current]} {
      incr current
      continue
    }
    set states [dict get $buckets $current]
    dict unset buckets $current
    foreach state $states {
      lassign $state x y direction
      if {$cost($x,$y,$direction) < $current} {
        continue
      }
      if {[dict exists $targets [list $x $y]]} {
        set path {}
        while {$state ne ""} {
          lassign $state px py pd
          set path [linsert $path 0 $state]
          set state $parent($px,$py,$pd)
        }
        return $path
      }
      set moves {}
      if {$direction eq "h"} {
        lappend moves [list [expr {$x + 1}] $y h 1] [list [expr {$x - 1}] $y h 1] [list $x $y v $turn]
      } else {
        lappend moves [list $x [expr {$y + 1}] v 1] [list $x [expr {$y - 1}] v 1] [list $x $y h $turn]
      }
      foreach move $moves {
        lassign $move nx ny nd step
        if {$nx < $bx0 || $nx > $bx1 || $ny < $by0 || $ny > $by1} {
          continue
        }
        set level [expr {$nd eq "h" ? $horizontal : $vertical}]
        if {![node_free $blocked $pins $met5 $level $nx $ny]} {
          continue
        }
        if {$nd eq "h" && [dict exists $held [list $nx $ny]]} {
          incr step $held_cost
        }
        set next [expr {$current + $step}]
        if {![info exists cost($nx,$ny,$nd)] || $cost($nx,$ny,$nd) > $next} {
          set cost($nx,$ny,$nd) $next
          set parent($nx,$ny,$nd) $state
          dict lappend buckets $next [list $nx $ny $nd]
        }
      }
    }
    incr current
  }
  return {}
}

# A net's guide cells in blocked gcells dropped, and the pieces that hold
# its pins joined again, nearest first, by the cheapest way through free
# gcells on the horizontal level and met4; with horizontal "" that level is
# met5 for a net with guides on met5 and met3 otherwise. Guide cells on the
# horizontal level in held_cells, which other nets hold, are dropped as
# well, and a join steps through one only at the cost of held_cost steps.
# Returns the number of cells dropped and added and of held cells taken by
# joins, {0 0 0} when the net is left as it was.
proc redraw_net {grid blocked net horizontal {held_cells {}} {held_cost 0}} {
  set tech [ord::get_db_tech]
  set horizontal_levels [horizontal_levels]
  set met3 [[$tech findLayer met3] getRoutingLevel]
  set met4 [[$tech findLayer met4] getRoutingLevel]
  set met5 [[$tech findLayer met5] getRoutingLevel]
  set columns [dict get $grid columns]
  set rows [dict get $grid rows]
  set guides [$net getGuides]
  set added 0
  set later 0
  set pins [pin_cells $grid $net]

  # Guide cells that may stay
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
        if {[node_free $blocked $pins $met5 $level $x $y] && !($level >= $met5 && [dict exists $held_cells [list $x $y]])} {
          dict set nodes [list $level $x $y] 1
        } else {
          incr cut
        }
      }
    }
  }
  if {!$cut} {
    return {0 0 0}
  }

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

  # Pieces that hold pins; a pin whose cell kept no guide is a piece of
  # its own
  set pieces [dict create]
  set kept [dict create]
  foreach node [dict keys $nodes] {
    if {[dict exists $pins [lrange $node 1 2]]} {
      dict set pieces [find_root parents $node] [dict create]
    }
  }
  foreach node [dict keys $nodes] {
    set root [find_root parents $node]
    if {[dict exists $pieces $root]} {
      dict set kept $node 1
      dict set pieces $root [lrange $node 1 2] 1
    }
  }
  foreach cell [dict keys $pins] {
    set held 0
    dict for {root cells} $pieces {
      if {[dict exists $cells $cell]} {
        set held 1
        break
      }
    }
    if {!$held} {
      dict set pieces [list pin {*}$cell] [dict create $cell 1]
    }
  }

  # Joins: the cheapest way from the tree to the nearest other piece,
  # searched first in the box of the net's cells with a margin and then
  # over the whole grid
  if {$horizontal eq ""} {
    set horizontal [expr {$top >= $met5 ? $met5 : $met3}]
  }
  set vertical $met4
  set roots [dict keys $pieces]
  set tree [dict get $pieces [lindex $roots 0]]
  set others [lrange $roots 1 end]
  while {[llength $others]} {
    set targets [dict create]
    set lo_x $columns
    set lo_y $rows
    set hi_x 0
    set hi_y 0
    foreach root $others {
      foreach cell [dict keys [dict get $pieces $root]] {
        dict set targets $cell $root
      }
    }
    foreach cell [concat [dict keys $tree] [dict keys $targets]] {
      lassign $cell x y
      set lo_x [expr {min($lo_x, $x)}]
      set lo_y [expr {min($lo_y, $y)}]
      set hi_x [expr {max($hi_x, $x)}]
      set hi_y [expr {max($hi_y, $y)}]
    }
    set path {}
    foreach margin {16 1000} {
      set box [list [expr {max(0, $lo_x - $margin)}] [expr {max(0, $lo_y - $margin)}] \
        [expr {min($columns - 1, $hi_x + $margin)}] [expr {min($rows - 1, $hi_y + $margin)}]]
      set path [join_path $blocked $pins $met5 $horizontal $vertical $tree $targets $box $held_cells $held_cost]
      if {[llength $path]} {
        break
      }
    }
    if {![llength $path]} {
      error "no way around the blocked gcells for [$net getName]"
    }
    lassign [lindex $path end] end_x end_y
    set root [dict get $targets [list $end_x $end_y]]

    set path_nodes {}
    foreach state $path {
      lassign $state x y direction
      lappend path_nodes [list [expr {$direction eq "h" ? $horizontal : $vertical}] $x $y]
      if {$direction eq "h" && [dict exists $held_cells [list $x $y]]} {
        incr later
      }
    }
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
      if {$nearest eq "" && [dict exists $pins [list $x $y]]} {
        set nearest 1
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

  # No node left in a blocked cell but at the net's pins
  foreach node [dict keys $kept] {
    if {![node_free $blocked $pins $met5 {*}$node]} {
      error "[$net getName]: guide node $node left in a blocked gcell"
    }
  }
  write_guides $grid $net [dict keys $kept]
  return [list $cut $added $later]
}

proc guide_detours {} {
  set block [ord::get_db_block]
  set met5 [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
  set grid [gcell_grid]
  set blocked [blocked_cells $grid]

  # Areas to test guides against: the notch, and each SRAM's gcells
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  set areas [list [list 1 [lindex $xs [dict get $grid first_column]] [lindex $ys [dict get $grid first_row]] \
    [lindex $xs end] [lindex $ys end]]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list 2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set redrawn 0
  set names {}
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
      set level [[$guide getLayer] getRoutingLevel]
      foreach area $areas {
        lassign $area kind ax0 ay0 ax1 ay1
        if {($kind == 1 || $level < $met5) && [$box xMax] > $ax0 && [$box xMin] < $ax1 \
            && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
          set crossing 1
          break
        }
      }
      if {$crossing} {
        break
      }
    }
    if {!$crossing} {
      continue
    }
    lassign [redraw_net $grid $blocked $net ""] cut net_added
    if {!$cut} {
      continue
    }
    incr dropped $cut
    incr added $net_added
    incr redrawn
    if {[llength $names] < 4} {
      lappend names [$net getName]
    }
  }
  puts "$redrawn nets redrawn around the notch and the SRAMs ($names), $dropped guide cells dropped, $added added"
  return $redrawn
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
