# pset routed ECO, shared by its two stages: the repair (eco.tcl) and the
# antenna rounds (antenna.tcl)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Loads PSET_IN and sets the globals block, reports, start and trunk_rule.
# A stage that passes its database on writes it to PSET_OUT here and ends,
# with its DEF when write_def is 1.
proc eco_open {write_def} {
  global block reports start trunk_rule signal_layers
  load_design $::env(PSET_IN)
  set ::clock_tree_built 1
  read_mode func
  set_routing_layers -signal $signal_layers -clock met4-met5
  set block [ord::get_db_block]
  set reports $::env(PSET_REPORTS)
  file mkdir $reports
  set start [clock seconds]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    error "the routed database has no clock_trunk rule"
  }
  if {[eco_passes_on $reports]} {
    write_db $::env(PSET_OUT)
    if {$write_def} {
      write_def [file rootname $::env(PSET_OUT)].def
    }
    exit
  }
}

# True when the stage passes its database on unchanged: with PSET_ECO off,
# or on a dirty route, one that the detailed router left with violations,
# since each incremental route on such a database reruns the whole detailed
# route. Overflow that the global route left and the detailed router
# cleared does not count.
proc eco_passes_on {reports} {
  if {$::env(PSET_ECO) ni {on off}} {
    error "PSET_ECO is $::env(PSET_ECO), neither on nor off"
  }
  if {$::env(PSET_ECO) eq "off"} {
    puts "PSET_ECO is off: no ECO, the database is passed on"
    return 1
  }
  set route_drc [file join $reports route_drc.rpt]
  if {[file exists $route_drc] && [file size $route_drc] > 0} {
    puts "the route is dirty ($route_drc): no ECO, the database is passed on"
    return 1
  }
  return 0
}

proc report_state {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# Detailed route of the changed nets, with met5 kept for the trunks. Each
# route deletes the previous one's marker reports (the prefix names the
# stage), writes one every fourth iteration, and prints its time and the
# markers left. A route whose wires a later route of the ECO goes on from
# (capped 1) stops after iteration capped_iterations (the router counts
# from 0); see the antenna stage.
set capped_iterations 6
proc route_changes {trunk_rule reports prefix {capped 0}} {
  global signal_layers capped_iterations
  set keep_outs [met5_keep_out $trunk_rule]
  set_routing_layers -signal met1-met5 -clock met4-met5
  set report [file join $reports ${prefix}_drc.rpt]
  file delete -force {*}[glob -nocomplain [file join $reports ${prefix}_drc*]]
  set route_start [clock seconds]
  # The router keeps the last end iteration that it was given, so an
  # uncapped route names the default (64) again: in r19 the antenna
  # stage's third route, after two capped ones, stopped after iteration 6
  # with 1,558 markers though called without the flag.
  set cap [list -droute_end_iter [expr {$capped ? $capped_iterations : 64}]]
  detailed_route -output_drc $report -drc_report_iter_step 4 -verbose 1 {*}$cap
  foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
  }
  set_routing_layers -signal $signal_layers -clock met4-met5
  # The router writes its report only when markers remain
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  set kind [expr {$capped ? "stopped after iteration $capped_iterations" : "to its end"}]
  puts "$prefix detailed route ($kind) took [expr {[clock seconds] - $route_start}] s and left $markers markers"
  return $markers
}

# Removes the wires of every net under the trunk rule, so that the round's
# detailed route draws them again from their guides. A detailed route on
# the repaired database, written and read again, found 34 markers before
# any change (27 min-area and 6 min-width, all on trunk nets) and lost the
# connection of ten trunk nets and the fabric clock's port-buffer net by the
# end of its third iteration (DRT-0206), though the session that had routed
# that database ended clean; the first antenna round stopped the same way.
# With the trunk nets' wires removed first, the same route drew them again
# and ran five iterations (979, 74, 41, 22, 22 and 7 markers) without the
# error (r18).
proc unroute_trunk {rule} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "$count trunk nets unrouted, to be routed again from their guides"
}

# Nets of the pins that stopped an earlier attempt of the stage
# An incremental detailed route keeps the wires of the nets that the ECO
# left alone, and stops with DRT-1231 where such wires touch a pin inside a
# worker's box that holds none of the pin's access points. In r22 it did so
# 70 s into its first iteration on the RESET_B pin of
# u_lane1/u_score/weighted_y[29], a flop that the repair had not touched:
# the pin reaches 55 nm past x = 1255.80 um, the edge of the first
# iteration's boxes of seven 6.9 um gcells, and both its access points lie
# west of that edge. The stage's make rule collects such pins in
# PSET_REROUTE and runs the stage again, and their nets lose their wires
# here, so that the route draws them again from their guides.
proc unroute_listed_pins {} {
  if {![info exists ::env(PSET_REROUTE)] || ![file exists $::env(PSET_REROUTE)]} {
    return
  }
  set block [ord::get_db_block]
  set channel [open $::env(PSET_REROUTE)]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$pin, named by an earlier attempt, is not a pin of the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "[$net getName] unrouted, for the pin $pin"
  }
}

# Guides of rerouted nets
# A global route after a change draws each net it reroutes again on a map
# that the routed nets already fill, and sends many on long detours (eco.tcl
# gives the figures). guide_snapshot records the nets' guides before that
# route, by net name; keep_guides then gives each net back its recorded
# guides: alone where its pins all lie in gcells that they cover, and with
# the new route's guides added where a pin has moved out of them. Nets with
# no recorded guides keep the new route's.
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend records [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  return $records
}

proc guide_length {records} {
  set length 0
  foreach record $records {
    lassign $record layer via x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

proc guide_snapshot {nets} {
  set snapshot [dict create]
  foreach net $nets {
    set records [guide_records $net]
    if {[llength $records]} {
      dict set snapshot [$net getName] $records
    }
  }
  return $snapshot
}

proc keep_guides {snapshot} {
  set block [ord::get_db_block]
  set grid [gcell_grid]
  set kept 0
  set joined 0
  set unchanged 0
  set old_length 0
  set new_length 0
  dict for {name records} $snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set now [guide_records $net]
    if {$now eq $records} {
      incr unchanged
      continue
    }
    set cells [dict create]
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1
      lassign [gcell_of $grid $x0 $y0] column0 row0
      lassign [gcell_of $grid [expr {$x1 - 1}] [expr {$y1 - 1}]] column1 row1
      for {set column $column0} {$column <= $column1} {incr column} {
        for {set row $row0} {$row <= $row1} {incr row} {
          dict set cells [list $column $row] 1
        }
      }
    }
    set inside 1
    foreach cell [dict keys [pin_cells $grid $net]] {
      if {![dict exists $cells $cell]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      incr new_length [guide_length $now]
      incr old_length [guide_length $records]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      incr kept
    } else {
      incr joined
    }
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via [odb::Rect -args $x0 $y0 $x1 $y1] $congested
    }
  }
  puts [format "guides: %d nets keep their earlier guides (%.0f um, against %.0f um from the new route), %d keep them with the new route's added, %d have the same guides as before" \
    $kept [to_um $old_length] [to_um $new_length] $joined $unchanged]
}
