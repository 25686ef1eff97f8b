# pset routed ECO, first stage: timing and electrical repair on extracted parasitics
# The detailed route follows in eco_route.tcl, the antenna rounds and fill in antenna.tcl.
source [file join [file dirname [info script]] eco_common.tcl]
eco_open 0

# Parasitics from the routed wires, extracted by a separate run before this
# one (scripts/extract.tcl says why)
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
# Parasitics of the nets that the repair changes
# With no source set, the resizer estimated each net that it changed by
# wire load models (EST-0027): in r18's first run it drove a 0.073 pF net
# with a clkbuf_1 (1.34 ns slew), and setup at ss on the extraction after
# the route was -1.711 ns, against -0.433 ns before. The unchanged nets keep
# the extracted parasitics, and the changed ones get the placement estimate
# (Steiner trees and the kit's wire RC). The detailed_routing source, which
# estimates them from the global route, stopped repair_design with RSZ-0074
# (no tree from the global route for a net of lane 1's selection). The
# source needs the detailed placer's grid, which a detailed placement with
# every cell locked sets up without moving any; without it the first
# inserted buffer ended the run (signal 8 in the placer's position check).
detailed_placement

# Drivers sized on the extracted wires
# repair_design judges each net that it changes by the placement estimate,
# a Steiner tree between the pins, but a net whose driver is only resized
# keeps its route (its guides are kept below), detours and all. In r22 the
# repair took a buf_4 to no larger size on u_lane0/net11041, whose 0.40 pF
# of extracted wire includes a 450 um branch, and sign-off read 2.267 ns
# at u_lane0/u_position_table/u_macro/din0[14]; on the same extracted
# wires a buf_16 gives 0.698 ns. 62 of r22's 229 nets over the slew limit
# had over 0.85 ns at the driver's own pin. So before repair_design, each
# net with a pin over its slew or capacitance limit on the extracted
# parasitics, driven by a buffer or inverter, gets the next larger size of
# its driver's kind, in up to four passes, since a larger driver loads the
# net before it. Clock nets are left to the trees. Resizing keeps
# the extracted parasitics of the net (replace_cell leaves its pins).
proc size_drivers_on_extraction {} {
  set sizes [dict create buf {1 2 4 6 8 12 16} clkbuf {1 2 4 8 16} inv {1 2 4 6 8 12 16} clkinv {1 2 4 8 16}]
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set report [file join $::reports eco_sizing_$pass.rpt]
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
    set nets [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)"} {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 1]]} {
          error "$report: unread line $line"
        }
        continue
      }
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set nets [get_full_name $net] $net
      }
    }
    close $channel
    set count 0
    dict for {name net} $nets {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_(\d+)$} $master -> kind size]} {
        continue
      }
      set index [lsearch -exact [dict get $sizes $kind] $size]
      if {$index < 0 || $index + 1 >= [llength [dict get $sizes $kind]]} {
        continue
      }
      replace_cell [get_full_name $cell] sky130_fd_sc_hd__${kind}_[lindex [dict get $sizes $kind] $index+1]
      incr count
    }
    puts "sizing on the extracted wires, pass $pass: [dict size $nets] nets over their limits, $count drivers one size up;\
      slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    incr resized $count
    if {!$count} {
      break
    }
  }
  return $resized
}

size_drivers_on_extraction
est::set_parasitics_src placement

# Clock pins near the clock-pin slew limit
# Sign-off judges clock-pin slew at the typical corner against 150 ps; this
# stage loads the slow and fast corners only. On r16's sign-off the slowest
# clock pins had 1.71 times their typical slew at the slow corner (262 ps
# against 153 ps, u_lane0/read_clk), so 0.240 ns at the slow corner stands
# for 140 ps at the typical one. Each clock net with a pin above it (a clock
# gate's output net, which the tree builder left without a buffer) gets a
# clock buffer at its sinks' centre, and the gate then drives that buffer
# alone. The net from the gate to the buffer then drives a clock buffer only,
# so it is a trunk net and takes the trunk rule with the others (r22 left
# clk_pin_slew_net_013222 without it, and the trunk check counted it).
proc buffer_slow_clock_nets {limit} {
  global trunk_nets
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
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -location [list $x $y] \
      -buffer_name clk_pin_slew_$count -net_name clk_pin_slew_net_$count
    set stem [$driver getNet]
    if {$stem eq "NULL" || [$stem getName] eq $name} {
      error "clock net $name: no new net between its driver and the buffer"
    }
    lappend trunk_nets $stem
    puts "clock net $name: $sinks sinks, buffer clk_pin_slew_$count at ($x, $y), [$stem getName] a trunk net"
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

# Guides of the rerouted nets (keep_guides in eco_common.tcl)
# The incremental global route draws each rerouted net again on a map that
# the routed nets already fill, and sends many on long detours: in r19's
# first repair, u_lane0/u_window/net10480, whose driver had only been
# resized, had 1,677 um of guides over li1 to met4 from the routing stage
# and 5,437 um after the incremental route, 3,589 um of wire after the
# detailed route against 1,430 um before (1,280 um of it on met1), and
# 0.696 pF against 0.323 pF; setup at ss in func fell to -1.501 ns from
# -0.433 ns. A rerouted net whose pins all lie in gcells that its guides
# from the routing stage cover keeps those guides. One whose pins moved
# out of them (a cell shifted by legalization across a gcell's edge) keeps
# them too, with the incremental route's guides added, so that the
# detailed router can take its old way and reach the moved pins: in r19's
# second repair, which gave such nets the incremental route's guides
# alone, 659 of 1,904 rerouted nets did so, and the read-data net of the
# fabric port (net7337, 46 pins) went from 2,504 um of guides to 5,616 um
# and from 0.314 pF to 0.655 pF, and setup at ss in func was -0.983 ns.
# New nets take the incremental route's guides.
set old_guides [guide_snapshot [dict values $touched]]
# A new net, which a buffer split off an old one, takes the old net's
# guides with the incremental route's: r19's third repair left 64 new nets,
# 25 of them over 0.2 pF, and the worst slews after its route were on two
# of them, behind long-wire buffers that repair_design had inserted
# (u_delay_line/u_sram_x0/wire13279, a buf_12 driving 0.551 pF to an SRAM
# address pin about 620 um away, 3.79 ns; wire13309, 0.545 pF, 3.21 ns).
# keep_guides counts these nets with the ones that kept their guides
# beside the new route's, or alone where the new net's pins all lie in the
# old net's gcells.
set pin_nets [dict create]
dict for {name pins} $pins_before {
  foreach pin $pins {
    dict set pin_nets $pin $name
  }
}
set inherited 0
dict for {name net} $touched {
  if {[dict exists $old_guides $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $pin_nets $pin] && [dict exists $old_guides [dict get $pin_nets $pin]]} {
      dict set old_guides $name [dict get $old_guides [dict get $pin_nets $pin]]
      incr inherited
      break
    }
  }
}
puts "$inherited new nets take the guides of the net that they were split from"
global_route -end_incremental -allow_congestion
keep_guides $old_guides
guide_detours
trunk_rule_on $trunk_rule $trunk_nets
global_connect

puts "ECO repair took [expr {[clock seconds] - $start}] s"
write_db $::env(PSET_OUT)
