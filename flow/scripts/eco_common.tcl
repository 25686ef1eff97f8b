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
# stops after capped_iterations (capped 1); see the antenna stage.
set capped_iterations 6
proc route_changes {trunk_rule reports prefix {capped 0}} {
  global signal_layers capped_iterations
  set keep_outs [met5_keep_out $trunk_rule]
  set_routing_layers -signal met1-met5 -clock met4-met5
  set report [file join $reports ${prefix}_drc.rpt]
  file delete -force {*}[glob -nocomplain [file join $reports ${prefix}_drc*]]
  set route_start [clock seconds]
  set cap {}
  if {$capped} {
    set cap [list -droute_end_iter $capped_iterations]
  }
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
  set kind [expr {$capped ? "capped at $capped_iterations iterations" : "to its end"}]
  puts "$prefix detailed route ($kind) took [expr {[clock seconds] - $route_start}] s and left $markers markers"
  return $markers
}
