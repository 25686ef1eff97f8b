# pset routing: trunk rule, global route, antennas, detailed route, fill
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
set ::clock_tree_built 1
read_mode func

# Non-leaf clock nets (the trunks) take the clock range, leaves the signal range.
set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set reports $::env(PSET_REPORTS)
file mkdir $reports
set start [clock seconds]

# Global route
global_route_setup

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion_report [file join $reports congestion.rpt]
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 15 -congestion_report_file $congestion_report -verbose
puts "global route took [expr {[clock seconds] - $start}] s"

source [file join [file dirname [info script]] guides.tcl]

guide_detours

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
write_db [file join [file dirname $::env(PSET_OUT)] 5_1_grt.odb]

# Detailed routing starts only from a global route whose overflow, summed
# over the congestion report that the router leaves when some remains, is
# within PSET_ROUTE_OVERFLOW tracks ("allow" for any). The
# detailed router then runs to its end and the antennas are repaired. The
# report counts an overflowing gcell once per direction: r11's full pass
# left 202 tracks by that count (2,375 in the router's total over all
# layers), and a trial from a like route converged (50,129 markers after
# the first iteration, 414 after the fourteenth). Over the limit with "allow", the iterations are
# capped at PSET_ROUTE_ITERATIONS and the antennas left unrepaired, because
# at 150,000 tracks the incremental global route after one round of repair
# did not end within an hour (r05); that database is a dirty one.
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set total 0
  set markers 0
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {overflow:(\d+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  close $channel
  if {$markers > 0 && $total == 0} {
    error "$report: $markers markers but no overflow figure read"
  }
  return $total
}
set overflow_left [overflow_tracks $congestion_report]
set overflow_limit $::env(PSET_ROUTE_OVERFLOW)
set route_iterations 64
set antenna_repair 1
puts "global route left $overflow_left tracks of overflow (limit $overflow_limit)"
if {$overflow_limit ne "allow" && ![string is integer -strict $overflow_limit]} {
  error "PSET_ROUTE_OVERFLOW is $overflow_limit, neither a track count nor allow"
}
if {$overflow_limit ne "allow" && $overflow_left > $overflow_limit} {
  error "global route left $overflow_left tracks of overflow, over $overflow_limit, see $congestion_report"
}
if {$overflow_limit eq "allow" && $overflow_left > 0} {
  set route_iterations $::env(PSET_ROUTE_ITERATIONS)
  set antenna_repair 0
  puts "overflow allowed: detailed routing capped at $route_iterations iterations, antennas not repaired"
}

# Antennas
# The repair's own incremental global route stopped with GRT-0232 on the
# overflow that the global route had left (r11), so it may go on with it,
# like the global route itself.
set antenna_start [clock seconds]
if {$antenna_repair} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  guide_detours
  check_placement
  puts "antenna repair took [expr {[clock seconds] - $antenna_start}] s"
}

# Clock trunks
# Nets of the trees that clock no register, SRAM or clock gate are trunk
# nets. The global router kept them on met4 and met5, the clock layer range;
# they take double width and spacing there for the detailed router. Set
# before global routing, the rule made the global router drop it again net
# by net in its congestion rounds, and set before antenna repair, its
# incremental route dropped it on 21 trunk nets (GRT-0273, r11), so it is
# set after both.
create_ndr -name clock_trunk -width {met1:met3 *1 met4:met5 *2} -spacing {met1:met3 *1 met4:met5 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {__(s?e?df|s?dlclkp)} [$master getName]]
}

set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_sink $iterm]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "$trunk_nets trunk nets under the clock_trunk rule"

# Trunk guides
# A trunk net's guides are drawn again as a comb: met5 across the columns of
# all its pins, on the gcell row that holds the middle track of a strap gap,
# and met4 from that row to each pin. The global router's guides for a leg
# stepped from row to row, and the detailed router left 7.2 mm of the met5
# bands along them empty, where 21 signal nets took met5 (r10's placement).
# A gap's middle track takes one trunk at a time, since two do not fit.
# A comb is drawn only where no node lies in the notch and no met4 leg
# crosses an SRAM, whose obstructions cover met1 to met4. Legs drawn across
# the tables left 810 of the 1,864 markers of r12's capped route as shorts
# between 19 trunk nets and the SRAMs or their supply rings. A net without
# such a track keeps the global route's guides where their met5 lies on a
# strap gap's middle row, and is joined again around the rest.
proc trunk_guides {rule} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [gcell_grid]
  set met4 [[$tech findLayer met4] getRoutingLevel]
  set met5_layer [$tech findLayer met5]
  set met5 [$met5_layer getRoutingLevel]
  set layer_rule [$rule getLayerRule $met5_layer]
  set reach [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing]}]
  lassign [[$block findTrackGrid $met5_layer] getGridPatternY 0] track_origin track_count track_step
  set xs [dict get $grid xs]

  set straps [met5_straps 1]
  set macro_cells [macro_gcells $grid]

  # Pins, driver first, and the middle tracks of the strap gaps across them
  set combs {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set points [expr {[$iterm isOutputSignal] ? [linsert $points 0 $point] : [concat $points [list $point]]}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set points [linsert $points 0 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    set cells [lmap point $points { gcell_of $grid {*}$point }]
    set columns [lsort -integer [lmap cell $cells { lindex $cell 0 }]]
    set pin_xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set tracks {}
    set below ""
    foreach strap $straps {
      lassign $strap y0 y1 x0 x1
      if {$x1 < [lindex $pin_xs 0] || $x0 > [lindex $pin_xs end]} {
        continue
      }
      set across [expr {$x0 <= [lindex $pin_xs 0] && $x1 >= [lindex $pin_xs end]}]
      if {$below ne "" && $below_across && $across} {
        set track [expr {$track_origin + round(double(($below + $y0) / 2 - $track_origin) / $track_step) * $track_step}]
        if {$track - $reach >= $below && $track + $reach <= $y0} {
          lappend tracks $track
        }
      }
      if {$below eq "" || $y1 > $below} {
        set below $y1
        set below_across $across
      }
    }
    set driver_y [lindex $points 0 1]
    set tracks [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $driver_y] $tracks]
    lappend combs [list [expr {[lindex $columns end] - [lindex $columns 0]}] $net $cells [lindex $columns 0] [lindex $columns end] $tracks]
  }

  # Combs, longest first, each on the track nearest its driver that is clear
  # of the notch and of the combs already on it
  set taken [dict create]
  set drawn 0
  set left 0
  set left_nets {}
  foreach comb_entry [lsort -integer -decreasing -index 0 $combs] {
    lassign $comb_entry span net cells first last tracks
    set nodes {}
    if {$first == $last} {
      set rows [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
      for {set y [lindex $rows 0]} {$y <= [lindex $rows end]} {incr y} {
        lappend nodes [list $met4 $first $y]
      }
      foreach cell $cells {
        for {set level 1} {$level < $met4} {incr level} {
          lappend nodes [list $level {*}$cell]
        }
      }
      set tracks {}
      if {![legs_clear $grid $macro_cells $met4 $nodes]} {
        set nodes {}
      }
    }
    foreach track $tracks {
      set free 1
      if {[dict exists $taken $track]} {
        foreach interval [dict get $taken $track] {
          lassign $interval taken_first taken_last
          if {$first <= $taken_last + 1 && $taken_first <= $last + 1} {
            set free 0
          }
        }
      }
      if {!$free} {
        continue
      }
      set row [lindex [gcell_of $grid [lindex $xs $first] $track] 1]
      set comb {}
      for {set x $first} {$x <= $last} {incr x} {
        lappend comb [list $met5 $x $row]
      }
      foreach cell $cells {
        lassign $cell x y
        for {set step [expr {min($y, $row)}]} {$step <= max($y, $row)} {incr step} {
          lappend comb [list $met4 $x $step]
        }
        for {set level 1} {$level < $met4} {incr level} {
          lappend comb [list $level $x $y]
        }
      }
      if {[legs_clear $grid $macro_cells $met4 $comb]} {
        set nodes $comb
        dict lappend taken $track [list $first $last]
        break
      }
    }
    if {![llength $nodes]} {
      incr left
      lappend left_nets $net
      continue
    }
    write_guides $grid $net $nodes
    incr drawn
  }
  puts "$drawn trunk nets guided as combs on strap-gap rows, $left left with the global route's guides"

  # The others keep the global route's guides where met5 lies on a strap
  # gap's middle row clear of the combs and of each other, and are joined
  # again on such rows and on met4 where it does not (redraw_net). Guides
  # on met5 in other rows found no band in the keep-out and left 5 markers
  # against the supply straps after 60 iterations: two nets along the south
  # edge below the first full strap, and one at the top of lane 1's road
  # table (r15). Where the combs hold every such row out of a pin's reach,
  # as in the channels between two tables, a join may share a row that
  # another trunk holds, at the cost of 16 gcells for each gcell shared.
  set open_cells [strap_gap_cells $grid $straps $reach $track_origin $track_step]
  set blocked [blocked_cells $grid]
  for {set x 0} {$x < [dict get $grid columns]} {incr x} {
    for {set y 0} {$y < [dict get $grid rows]} {incr y} {
      if {![dict exists $open_cells [list $x $y]]} {
        set flags [expr {[dict exists $blocked [list $x $y]] ? [dict get $blocked [list $x $y]] : 0}]
        dict set blocked [list $x $y] [expr {$flags | 4}]
      }
    }
  }
  set held [dict create]
  set hold [list apply {{held grid row first last} {
    for {set x [expr {max(0, $first - 1)}]} {$x <= min([dict get $grid columns] - 1, $last + 1)} {incr x} {
      dict set held [list $x $row] 1
    }
    return $held
  }}]
  dict for {track intervals} $taken {
    set row [lindex [gcell_of $grid 0 $track] 1]
    foreach interval $intervals {
      set held [{*}$hold $held $grid $row {*}$interval]
    }
  }
  set redrawn 0
  set cut 0
  set added 0
  set shared 0
  foreach net $left_nets {
    lassign [redraw_net $grid $blocked $net $met5 $held 16] net_cut net_added net_shared
    if {$net_cut} {
      incr redrawn
      incr cut $net_cut
      incr added $net_added
      incr shared $net_shared
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] == $met5} {
        set box [$guide getBox]
        lassign [gcell_of $grid [$box xMin] [$box yMin]] first row
        lassign [gcell_of $grid [expr {[$box xMax] - 1}] [$box yMin]] last
        set held [{*}$hold $held $grid $row $first $last]
      }
    }
  }
  puts "$redrawn of them redrawn onto strap-gap rows, $cut guide cells dropped, $added added,\
    $shared met5 gcells on rows that another trunk holds"
}

# Gcells on the row of a strap gap's middle met5 track, where a trunk under
# the rule fits between the two straps that cover the gcell's column
proc strap_gap_cells {grid straps reach track_origin track_step} {
  set xs [dict get $grid xs]
  set cells [dict create]
  for {set x 0} {$x < [dict get $grid columns]} {incr x} {
    set lo [lindex $xs $x]
    set hi [lindex $xs $x+1]
    set below ""
    foreach strap $straps {
      lassign $strap y0 y1 x0 x1
      if {$x1 <= $lo || $x0 >= $hi} {
        continue
      }
      set covers [expr {$x0 <= $lo && $x1 >= $hi}]
      if {$below ne "" && $below_covers && $covers} {
        set track [expr {$track_origin + round(double(($below + $y0) / 2 - $track_origin) / $track_step) * $track_step}]
        if {$track - $reach >= $below && $track + $reach <= $y0} {
          dict set cells [gcell_of $grid $lo $track] 1
        }
      }
      if {$below eq "" || $y1 > $below} {
        set below $y1
        set below_covers $covers
      }
    }
  }
  return $cells
}
trunk_guides $trunk_rule

# Signal keep-out on met5
# The detailed router takes one layer range for every net, and the trunks'
# guides on met5 need met5 in it (DRT-0155). Given that range, it also drew
# signal wire on met5 (623 mm in r06), so met5 is obstructed outside a band
# along each trunk guide, for the detailed route only.
set keep_outs [met5_keep_out $trunk_rule]

# Detailed route
# A report left by an earlier run would make the ECO stage take this route
# for a dirty one. Every fourth iteration leaves a report of its own, to
# follow a long route by place and rule while it runs.
file delete -force {*}[glob -nocomplain [file join $reports route_drc*]]
set route_start [clock seconds]
set_routing_layers -signal met1-met5 -clock $trunk_layers
detailed_route -output_drc [file join $reports route_drc.rpt] -drc_report_iter_step 4 \
  -droute_end_iter $route_iterations -verbose 1
puts "detailed route took [expr {[clock seconds] - $route_start}] s"
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file [file join $reports antenna.rpt]

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
puts "routing stage took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)
write_def [file rootname $::env(PSET_OUT)].def

# Timing on the router's estimate of the wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
