# pset routed ECO: timing and electrical repair on extracted parasitics, then antennas
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] extract.tcl]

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

# A dirty route, one that the detailed router left with violations, is
# passed on unchanged: each incremental route on such a database reruns the
# whole detailed route. Overflow that the global route left and the detailed
# router cleared does not count.
#
# With PSET_ECO off, the routed database is passed on as well.
set route_drc [file join $reports route_drc.rpt]
set dirty [expr {[file exists $route_drc] && [file size $route_drc] > 0}]
if {$::env(PSET_ECO) ni {on off}} {
  error "PSET_ECO is $::env(PSET_ECO), neither on nor off"
}
if {$::env(PSET_ECO) eq "off"} {
  puts "PSET_ECO is off: no ECO, the routed database is passed on"
  write_db $::env(PSET_OUT)
  write_def [file rootname $::env(PSET_OUT)].def
  exit
}
if {$dirty} {
  puts "the route is dirty ($route_drc): no ECO, the database is passed on"
  write_db $::env(PSET_OUT)
  write_def [file rootname $::env(PSET_OUT)].def
  exit
}

# Parasitics from the routed wires, extracted by a separate run before this
# one (scripts/extract.tcl says why)
proc report_state {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

read_corners [file join $reports eco_before]
report_state "routed, before the ECO"

# Placement and connections before the repair, to find the nets whose pins
# change: a cell that is added, resized or moved, and a net that gains or
# loses a pin (a buffer inserted or removed, inputs swapped), whose cells
# may all stay where they were.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# Repair
# Unchanged cells are locked, so that legalization moves only new and
# resized ones. The test ports are set free for electrical repair, which
# otherwise passes over the nets that case analysis holds constant.
remove_fillers
global_route_setup
set trunk_nets [trunk_rule_off $trunk_rule]
global_route -start_incremental -allow_congestion
set locked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Clock pins near the clock-pin slew limit
# Sign-off judges clock-pin slew at the typical corner against 150 ps; this
# stage loads the slow and fast corners only. On r16's sign-off the slowest
# clock pins had 1.71 times their typical slew at the slow corner (262 ps
# against 153 ps, u_lane0/read_clk), so 0.240 ns at the slow corner stands
# for 140 ps at the typical one. Each clock net with a pin above it (a clock
# gate's output net, which the tree builder left without a buffer) gets a
# clock buffer at its sinks' centre, and the gate then drives that buffer
# alone.
proc buffer_slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set sx 0
    set sy 0
    set sinks 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set sx [expr {$sx + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
      set sy [expr {$sy + ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      incr sinks
    }
    set x [to_um [expr {$sx / $sinks}]]
    set y [to_um [expr {$sy / $sinks}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -location [list $x $y] \
      -buffer_name clk_pin_slew_$count -net_name clk_pin_slew_net_$count
    puts "clock net $name: $sinks sinks, buffer clk_pin_slew_$count at ($x, $y)"
    incr count
  }
  puts "$count clock nets buffered for clock-pin slew"
}
buffer_slow_clock_nets 0.240

set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# Cells that the repair resized were locked with the rest, and legalization
# left 334 overlaps and 13 cells out of their rows with them (r16), so they
# are set free again, and so are the unchanged cells (well taps apart) whose
# origin lies in a 10 um square that a new or resized cell, widened by 10 um
# on each side, touches. With only the changed cells free,
# legalization on r17's route moved 50 of the 536 by over 50 um and one by
# 167 um (a buffer of lane 1's position table, upsized in the packed rows at
# the table's read pins), and two thirds of the detailed route's markers
# then lay round that table's north-east corner, where they stalled near
# 800; with the neighbours free, legalization shifts them a little instead
# (runs/r17_eco.rst).
set neighbourhood [to_dbu 10]
set changed_bins [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr resized
  }
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $neighbourhood) / $neighbourhood}]} {$bx <= ([$box xMax] + $neighbourhood) / $neighbourhood} {incr bx} {
    for {set by [expr {([$box yMin] - $neighbourhood) / $neighbourhood}]} {$by <= ([$box yMax] + $neighbourhood) / $neighbourhood} {incr by} {
      dict set changed_bins [list $bx $by] 1
    }
  }
}
set neighbours 0
foreach inst $locked {
  if {[$inst getPlacementStatus] ne "LOCKED" || [string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $changed_bins [list [expr {$x / $neighbourhood}] [expr {$y / $neighbourhood}]]]} {
    $inst setPlacementStatus PLACED
    incr neighbours
  }
}
puts "$resized resized cells and $neighbours cells beside a changed one set free for legalization"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells, and nets that gained or lost a pin,
# lose their wires and are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set reconnected 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {![dict exists $touched $name]} {
      dict set touched $name [$block findNet $name]
      incr reconnected
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "$changed_cells cells new, resized or moved, $reconnected more nets with pins gained or lost, $rewired nets unrouted"


global_route -end_incremental -allow_congestion
guide_detours
trunk_rule_on $trunk_rule $trunk_nets
global_connect

# Detailed route of the changed nets, with met5 kept for the trunks
proc route_changes {} {
  global trunk_rule reports signal_layers
  set keep_outs [met5_keep_out $trunk_rule]
  set_routing_layers -signal met1-met5 -clock met4-met5
  set report [file join $reports eco_drc.rpt]
  file delete -force {*}[glob -nocomplain [file join $reports eco_drc*]]
  set route_start [clock seconds]
  detailed_route -output_drc $report -drc_report_iter_step 4 -verbose 1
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
  puts "ECO detailed route took [expr {[clock seconds] - $route_start}] s and left $markers markers"
}
route_changes
# The repaired route is kept apart as well, so that the antenna rounds can
# be judged, or run again, from it in a session of their own
write_db [file rootname $::env(PSET_OUT)]_repaired.odb

# Antennas
# New and rerouted long nets can break the antenna rule again, so repair and
# routing repeat until the check is clean, at most three times.
for {set round 0} {$round < 3} {incr round} {
  set antenna_nets [check_antennas -report_file [file join $reports eco_antenna.rpt]]
  puts "antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  # One iteration a round: on a detailed route the repair warns that it
  # should make only one (GRT-0121), and with three it went on adding
  # diodes to the same nets (r17: 1,114, 283 and 191 diodes and 11 jumpers
  # for 167 nets), after which the round's detailed route counted 30,624
  # markers after its first iteration. The rounds of this loop, each with a
  # detailed route, take the place of the repair's own iterations.
  set trunk_nets [trunk_rule_off $trunk_rule]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  guide_detours
  trunk_rule_on $trunk_rule $trunk_nets
  check_placement
  route_changes
}

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
puts "ECO stage took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)
write_def [file rootname $::env(PSET_OUT)].def

extract_corners [file join $reports eco_after]
report_state "routed, after the ECO"
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_electrical.rpt]
report_design_area
