# Checks the block's timing model in OpenSTA: arcs on every port and the clocks' insertion delay
set model $::env(PSET_LIB)
set cell_name [expr {[info exists ::env(PSET_TOP)] ? $::env(PSET_TOP) : "pset"}]

# Port lists are glob patterns split on spaces, so that a bit's brackets can
# be escaped (ahb_htrans\[0\]).
proc patterns {variable} {
  return [expr {[info exists ::env($variable)] ? [regexp -all -inline {\S+} $::env($variable)] : {}}]
}
set clocks [patterns PSET_CLOCKS]
set unread [patterns PSET_UNREAD]
set no_hold [patterns PSET_NO_HOLD]

proc fail {item message} {
  puts "FAIL $item: $message"
  exit 1
}

set failures 0
proc result {ok item message} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $message"
}

proc listed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {![file exists $model]} {
  fail lib/input "$model does not exist"
}
if {[catch {read_liberty $model} message]} {
  fail lib/read "OpenSTA does not read $model: $message"
}
set cell [get_lib_cells -quiet */$cell_name]
if {$cell eq ""} {
  fail lib/read "no cell $cell_name in $model"
}
result 1 lib/read "OpenSTA reads cell $cell_name of [get_name [$cell liberty_library]]"

# Ports, bus members one by one
set directions [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set directions [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set directions [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish

# Arcs by the port that they end on
set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict lappend roles [[$arc_set to] name] [$arc_set role]
}
proc has_role {port role} {
  global roles
  return [expr {[dict exists $roles $port] && $role in [dict get $roles $port]}]
}

set missing {}
set counted [dict create input 0 output 0 clock 0 exempt 0]
dict for {port direction} $directions {
  if {$port in $clocks} {
    dict incr counted clock
    continue
  }
  if {[listed $port $unread]} {
    dict incr counted exempt
    if {[dict exists $roles $port]} {
      lappend missing "$port (listed as without arcs, yet has [dict get $roles $port])"
    }
    continue
  }
  switch -- $direction {
    input {
      dict incr counted input
      if {![has_role $port setup]} {
        lappend missing "$port setup"
      }
      if {![listed $port $no_hold] && ![has_role $port hold]} {
        lappend missing "$port hold"
      }
    }
    output {
      dict incr counted output
      if {![has_role $port "Reg Clk to Q"] && ![has_role $port combinational]} {
        lappend missing "$port clock-to-output"
      }
    }
    default {
      lappend missing "$port (direction $direction)"
    }
  }
}
result [expr {![llength $missing]}] lib/arcs \
  "[dict get $counted input] inputs with setup and hold, [dict get $counted output] outputs with clock-to-output,\
  [dict get $counted exempt] listed without arcs; missing [llength $missing]: [lrange $missing 0 5]"

# Insertion delay of each clock pin, from the model's tree paths
set channel [open $model]
set text [read $channel]
close $channel
foreach clock $clocks {
  if {![dict exists $directions $clock]} {
    result 0 lib/insertion/$clock "no pin $clock"
    continue
  }
  set values {}
  foreach {side role} {min "min clock tree path" max "max clock tree path"} {
    if {![has_role $clock $role]} {
      continue
    }
    # The pin's group runs to the next pin or bus group.
    set start [string first "pin(\"$clock\")" $text]
    set end [regexp -inline -indices -start [expr {$start + 1}] {\n\s*(pin|bus)\(} $text]
    set group [string range $text $start [expr {[llength $end] ? [lindex $end 0 0] : "end"}]]
    set pattern "timing_type : ${side}_clock_tree_path;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[-0-9.\]+)\"\\)"
    if {[regexp $pattern $group -> value]} {
      dict set values $side $value
    }
  }
  set ok [expr {[dict exists $values min] && [dict exists $values max] \
    && [dict get $values min] > 0 && [dict get $values max] >= [dict get $values min]}]
  result $ok lib/insertion/$clock "rising-edge insertion delay [expr {$ok ? "[dict get $values min] to [dict get $values max] ns" : "missing or not positive ($values)"}]"
}

exit [expr {$failures > 0}]
