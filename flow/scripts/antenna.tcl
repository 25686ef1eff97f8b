# pset routed ECO, third stage: antenna rounds on the repaired route, then fill
# The repair before it is eco.tcl; both stages pass their database on
# unchanged with PSET_ECO off or on a dirty route (eco_common.tcl).
source [file join [file dirname [info script]] eco_common.tcl]
eco_open 1

remove_fillers
global_route_setup
unroute_listed_pins

# Nets that the antenna check's report names; a name that the database
# does not hold stops the stage
proc antenna_nets_of {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (.*)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "the antenna report names $name, which is not a net of the block"
      }
      lappend nets $net
    }
  }
  close $channel
  return $nets
}

# Antennas
# New and rerouted long nets can break the antenna rule again, so repair and
# routing repeat until the check is clean, at most PSET_ANTENNA_ROUNDS
# times. The repair keeps every placed cell where it is and places only
# the diodes.
# Every round's route but the last stops after a few iterations
# (route_changes), since the next round's route goes on from its wires:
# its tail of iterations would be spent on wires that the next round's
# diodes and trunk rerouting change again. The repair stage's route is
# capped for the same reason, so the last round's route, which runs to its
# end, is the only one whose tail is spent. A round that finds no net over
# the ratio after a capped route still routes, with no repair, so that the
# stage always ends on an uncapped route.
# PSET_ANTENNA_ROUNDS is 1 by default. Each later round added diodes
# around nets that the earlier ones had already repaired, and its route
# ended with more markers than the one before: 486, 1,042 and 1,558 after
# six iterations in r19, and in r22 307 and 872 after six, then 1,005
# after 18 iterations of the third round's uncapped route, which had not
# gone below 986 for eight of them. Most of those lay in the south band
# under the lower-left delay SRAM (1,064, 534 and 381 diodes for 182, 41
# and 33 nets).
set rounds $::env(PSET_ANTENNA_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1} {
  error "PSET_ANTENNA_ROUNDS is $rounds, not a whole number of rounds from 1"
}
set antenna_nets -1
# The repair stage's route was capped, so its wires are still to be finished
set route_open 1
for {set round 0} {$round < $rounds} {incr round} {
  set antenna_nets [check_antennas -report_file [file join $reports eco_antenna.rpt]]
  puts "antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0 && !$route_open} {
    break
  }
  if {$antenna_nets > 0} {
    # One iteration a round: on a detailed route the repair warns that it
    # should make only one (GRT-0121), and with three it went on adding
    # diodes to the same nets (r17: 1,114, 283 and 191 diodes and 11
    # jumpers for 167 nets), after which the round's detailed route counted
    # 30,624 markers after its first iteration. The rounds of this loop,
    # each with a detailed route, take the place of the repair's own
    # iterations.
    # The nets that gain diodes are routed again globally, so they keep
    # their earlier guides as the repair stage's rerouted nets do
    # (keep_guides in eco_common.tcl)
    set old_guides [guide_snapshot [antenna_nets_of [file join $reports eco_antenna.rpt]]]
    set trunk_nets [trunk_rule_off $trunk_rule]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    keep_guides $old_guides
    guide_detours
    trunk_rule_on $trunk_rule $trunk_nets
    check_placement
  }
  unroute_trunk $trunk_rule
  set route_open [expr {$round < $rounds - 1}]
  route_changes $trunk_rule $reports antenna_$round $route_open
}
if {$route_open} {
  error "the antenna rounds ended on a capped detailed route"
}
# The check of a round that ran to the end follows that round's route, so
# only the last round's route is checked here
if {$round == $rounds} {
  set antenna_nets [check_antennas -report_file [file join $reports eco_antenna.rpt]]
  puts "after the antenna rounds: $antenna_nets nets over the ratio"
}

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
puts "antenna stage took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)
write_def [file rootname $::env(PSET_OUT)].def

extract_corners [file join $reports eco_after]
report_state "routed, after the ECO"
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_electrical.rpt]
report_design_area
