# pset hand-off: Liberty timing model of the routed block at one corner
source [file join [file dirname [info script]] load.tcl]

set corner $::env(PSET_CORNER)
set out $::env(PSET_OUT)

# One corner in the session. With several loaded, every arc of the model
# takes the slow corner's delays.
load_routed_corner $corner $::env(PSET_IN) $::env(PSET_SPEF) $::env(PSET_SDC)

# Constraints without the port driver
# write_timing_model adds the input ports' driving cell to every arc, and
# the top's own drivers would then be counted twice.
set channel [open $::env(PSET_SDC)]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text "# port drivers are left to the top" text]
puts "$drivers set_driving_cell commands left out"
set model_sdc [file rootname $out]_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Underated model
file delete -force $out $out.part $out.body
write_timing_model -library_name pset_$corner -cell_name pset $out.body
set channel [open $out.body]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $out.body

# Derates
# write_timing_model sets the SDC's derates aside while it builds the model,
# so its arcs come from an underated analysis. Each arc is shifted by what
# the derates change in the same figure of this session: the port's slack
# for setup and hold, the output's arrival for clock-to-output, and the
# clock latency for the tree paths.
set related [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    dict lappend related $pin $clock
  }
}
set inputs {}
set outputs {}
dict for {port clocks} $related {
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "$port has arcs to several clocks ($clocks), which the derate shift does not handle"
  }
  dict set related $port [lindex $clocks 0]
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# Ports as the model sees them: inputs arriving at their clock's edge at the
# pin, and outputs with no load of the top.
unset_input_delay [all_inputs]
foreach port $inputs {
  set_input_delay 0 -clock [dict get $related $port] [get_ports $port]
}
set_load 0 [all_outputs]

proc figures {inputs outputs} {
  set values [dict create]
  foreach port $inputs {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set values $port $property [get_property $pin $property]
    }
  }
  foreach port $outputs {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach property {arrival_max_rise arrival_max_fall} {
      dict set values $port $property [get_property $pin $property]
    }
  }

  # Clock latency as report_clock_latency gives it, which is what the model's
  # tree paths hold
  sta::redirect_string_begin
  report_clock_latency -digits 5
  set report [sta::redirect_string_end]
  set clock ""
  set edges ""
  foreach line [split $report \n] {
    if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall)\s+->\s+(rise|fall)} $line -> from to]} {
      set edges $from/$to
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set values $clock $edges min $early
      dict set values $clock $edges max $late
    }
  }
  return $values
}

set derated [figures $inputs $outputs]
unset_timing_derate
set underated [figures $inputs $outputs]

proc figure {values args} {
  if {![dict exists $values {*}$args]} {
    error "no figure for [join $args /]"
  }
  set value [dict get $values {*}$args]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "figure [join $args /] is $value"
  }
  return $value
}

# Shift of one table, or an empty string for a table that stays
proc shift {pin type table model_value} {
  global derated underated
  set edge [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
  switch -- $type {
    setup_rising - hold_rising {
      if {$table ni {rise_constraint fall_constraint}} {
        return ""
      }
      set property [expr {$type eq "setup_rising" ? "slack_max_$edge" : "slack_min_$edge"}]
      return [expr {[figure $underated $pin $property] - [figure $derated $pin $property]}]
    }
    rising_edge {
      if {$table ni {cell_rise cell_fall}} {
        return ""
      }
      return [expr {[figure $derated $pin arrival_max_$edge] - [figure $underated $pin arrival_max_$edge]}]
    }
    min_clock_tree_path - max_clock_tree_path {
      set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      set underated_value [figure $underated $pin $edge/$edge $side]
      if {abs($underated_value - $model_value) > 0.001} {
        error "$pin $type $table: the model holds $model_value, the session $underated_value"
      }
      return [expr {[figure $derated $pin $edge/$edge $side] - $underated_value}]
    }
    default {
      error "$pin: no derate rule for a $type arc"
    }
  }
}

set patched {}
set shifts [dict create]
set pin ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*timing_sense\s*:\s*negative_unate} $line]} {
    error "$pin: a negative-unate arc, which the derate shift does not handle"
  } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    if {$type eq ""} {
      error "$pin: a table outside a timing group"
    }
    set numbers [lmap value [split $numbers ,] { string trim $value }]
    set delta [shift $pin $type $table [lindex $numbers 0]]
    if {$delta ne ""} {
      set numbers [lmap value $numbers { format %.5f [expr {$value + $delta}] }]
      set line "$head[join $numbers ,]$tail"
      dict lappend shifts $type $delta
    }
  }
  lappend patched $line
}
dict for {type deltas} $shifts {
  set deltas [lsort -real $deltas]
  puts [format "%-20s %4d tables shifted by %.3f to %.3f ns" $type [llength $deltas] [lindex $deltas 0] [lindex $deltas end]]
}
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $shifts $type]} {
    error "the model has no $type arc"
  }
}

set channel [open $out.part w]
puts $channel "/* pset timing model at $corner with the SDC's derates, generated by flow/scripts/handoff_model.tcl (OpenROAD write_timing_model) */"
puts $channel [join $patched \n]
close $channel
file rename -force $out.part $out
puts "wrote $out"
