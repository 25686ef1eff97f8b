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

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
write_db [file join [file dirname $::env(PSET_OUT)] 5_1_grt.odb]

# Detailed routing starts only from a global route without overflow. The
# router leaves the congestion report only when some remains. A run that is
# allowed to go on with overflow (PSET_ROUTE_OVERFLOW=allow) caps the
# detailed router's iterations instead and leaves the antennas unrepaired,
# because on such a database the incremental global route after one round of
# repair did not end within an hour (r05). Its database is a dirty one.
set overflow_left [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
set route_iterations 64
set antenna_repair 1
if {$overflow_left} {
  if {![info exists ::env(PSET_ROUTE_OVERFLOW)] || $::env(PSET_ROUTE_OVERFLOW) ne "allow"} {
    error "global route left overflow, see $congestion_report"
  }
  set route_iterations $::env(PSET_ROUTE_ITERATIONS)
  set antenna_repair 0
  puts "global route left overflow: detailed routing goes on, capped at $route_iterations iterations, antennas not repaired"
}

# Clock trunks
# Nets of the trees that clock no register, SRAM or clock gate are trunk
# nets. The global router kept them on met4 and met5, the clock layer range;
# they take double width and spacing there for the detailed router. Set
# before global routing, the rule made the global router drop it again net
# by net in its congestion rounds.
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

# Antennas
set antenna_start [clock seconds]
if {$antenna_repair} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  check_placement
  puts "antenna repair took [expr {[clock seconds] - $antenna_start}] s"
}

# Signal keep-out on met5
# The detailed router takes one layer range for every net, and the trunks'
# guides on met5 need met5 in it (DRT-0155). Given that range, it also drew
# signal wire on met5 (623 mm in r06), so met5 is obstructed wherever no
# trunk guide lies, for the detailed route only.
set keep_outs [met5_keep_out $trunk_rule]

# Detailed route
set route_start [clock seconds]
set_routing_layers -signal met1-met5 -clock $trunk_layers
detailed_route -output_drc [file join $reports route_drc.rpt] \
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
