# pset clock trees, post-tree repair and legalization
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
read_mode func

# Non-leaf clock nets (the trunks) take the clock range, leaves the signal range.
set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set start [clock seconds]

# Clock gates
# The netlist's sdlclkp_1 gates drive whole pipeline stages, and at the slow
# corner they cost 0.8 ns of insertion delay. The strongest size halves that.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates upsized"

# SRAM clock pins
# The tree builder gives macros a branch of their own, which clocks them
# early. Their pins are taken off the clock for the build, and each gets a
# buffer of its own beside a leaf buffer of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk0 clk1} && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getName] ne "clk_core"} {
        error "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_core"
      }
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off for the tree"

# Trees
# The build runs against a clock slew limit of 0.24 ns at the slow corner,
# aiming at 0.15 ns typical, with leaf clusters of 16 within 60 um. The SDC
# is read again afterwards. The trunk rule is set at routing, since
# non-default rules on the tree have stopped later repairs.
set_max_transition -clock_path 0.24 [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -apply_ndr none

# The tree builder treats the clock gates as macros and delays them to the
# register leaves, which leaves the gated registers a whole subtree late.
# Its delay buffers are taken out again.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "[llength $delay_buffers] delay buffers removed"

# Netlist walking
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  return [string match *__clkbuf_* [[$inst getMaster] getName]]
}

# Whether a clock buffer's subtree reaches a clock gate
proc feeds_gates {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [input_loads $net] {
    set load [$iterm getInst]
    if {[string match *dlclkp* [[$load getMaster] getName]] || ([is_clock_buffer $load] && [feeds_gates $load])} {
      return 1
    }
  }
  return 0
}

# Root buffer of the gate branch
# The branch that feeds the clock gates starts with a lone root buffer that
# adds a stage and nothing else, so the port buffer added below drives the
# first branch level itself. The roots below the gates stay: a gate driving
# its branches directly reached 1.27 ns of slew at the slow corner.
set root_buffers {}
foreach iterm [input_loads [[$block findBTerm clk_core] getNet]] {
  set inst [$iterm getInst]
  if {[is_clock_buffer $inst] && [feeds_gates $inst]} {
    lappend root_buffers $inst
  }
}
foreach inst $root_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [input_loads $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "[llength $root_buffers] root buffers removed"

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers
# The root buffers sit at the middle of their trees, and the port's buf_2
# driver took 1.3 ns into that wire. A buffer at each clock pin takes it.
foreach port {clk_core clk_fabric} {
  set bterm [$block findBTerm $port]
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] \
    -location [list [to_um $x] [expr {[to_um $y] + 8}]] -buffer_name ${port}_port_buffer -net_name ${port}_root
  set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} {
    error "$port still drives [llength $loads] cells after its port buffer"
  }
  set root_net($port) [[[lindex $loads 0] findITerm X] getNet]
}

# Registers by branch: behind a clock gate or not
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] free]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set found [clock_branch [[$driver getInst] findITerm CLK]]
      return [list [lindex $found 0] gated]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set free_leaves {}
set registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_branch $clock_pin] port branch
  dict lappend registers "$port $branch" [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  if {$port eq "clk_core" && $branch eq "free"} {
    set leaf [net_driver [$clock_pin getNet]]
    set free_leaf_of([[$leaf getInst] getName]) $leaf
  }
}

proc arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return {0 0 0 0}
  }
  return [list $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

proc report_branches {title} {
  global registers sram_clock_pins
  puts "$title (slow corner, rising edge, ns)"
  foreach key [lsort [dict keys $registers]] {
    puts [format "  %-18s %5d registers, min %.3f median %.3f max %.3f" $key {*}[arrival_stats [dict get $registers $key]]]
  }
  set pins [lmap iterm $sram_clock_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  puts [format "  %-18s %5d pins,      min %.3f median %.3f max %.3f" "SRAM clocks" {*}[arrival_stats $pins]]
}

# Balance
# Gated registers sit a clock gate and a subtree deeper than free ones. The
# free register tree gets clock buffers at its root to match.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_branches "clock arrivals after the build"

set free_stats [arrival_stats [dict get $registers "clk_core free"]]
set gated_stats [arrival_stats [dict get $registers "clk_core gated"]]
set shortfall [expr {[lindex $gated_stats 2] - [lindex $free_stats 2]}]
set stages [expr {int(floor($shortfall / 0.4 + 0.3))}]
puts [format "free registers %.3f ns ahead of gated ones: %d balance stages" $shortfall $stages]
if {$stages > 0} {
  # The register tree's root is the load of the root net that free leaves reach.
  set leaf [lindex [array names free_leaf_of] 0]
  set iterm $free_leaf_of($leaf)
  while {[[[$iterm getInst] findITerm A] getNet] ne $root_net(clk_core)} {
    set iterm [net_driver [[[$iterm getInst] findITerm A] getNet]]
  }
  set head [[$iterm getInst] findITerm A]
  lassign [centre [[$iterm getInst] getBBox]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clk_core_balance_$stage
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$root_net(clk_core) getName] -load_pins [list [get_pins "[[$head getInst] getName]/A"]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_out
    set head [[net_driver [$head getNet]] getInst]
    set head [$head findITerm A]
  }
}

# SRAM clocks
# Each SRAM clock pin gets a clock buffer beside it, fed from the same net as
# the nearest free leaf buffer, so that it arrives with the registers.
set leaf_points {}
foreach name [array names free_leaf_of] {
  set leaf_inst [$block findInst $name]
  lappend leaf_points [list $leaf_inst {*}[centre [$leaf_inst getBBox]]]
}
set sram_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set count 0
foreach iterm $sram_clock_pins {
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance 1e12
  foreach point $leaf_points {
    lassign $point leaf_inst lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  incr count
  set buffer [odb::dbInst_create $block $sram_buffer_master clk_core_sram_buffer_$count]
  $buffer setLocation [expr {$x - [$sram_buffer_master getWidth] / 2}] [expr {$y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/%s from %s, beside %s (%.0f um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$parent getName] [$best getName] [to_um $best_distance]]
}

# Leaf splitting
# Some tree levels drive 20 or more registers spread over their branch, and
# their clock-pin slew at the typical corner came out near 0.5 ns. Such a
# buffer is cloned: each copy takes a part of the registers and hangs on the
# same input net, so the number of levels stays the same. The limit here is
# at the slow corner, 0.20 ns for 0.15 ns typical.
estimate_parasitics -placement
set slow_slew_limit 0.20
set crowded [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $slow_slew_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict incr crowded [$net getName]
  }
}

proc split_pins {pins parts} {
  if {$parts <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach pin $pins {
    lassign [centre [[$pin getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $pin]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  set low [expr {$parts / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $low] \
    [split_pins [lrange $sorted $half end] [expr {$parts - $low}]]]
}

set clones 0
dict for {net_name count} $crowded {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set original [$driver getInst]
  set input_net [[$original findITerm A] getNet]
  # A clock gate cannot take the copies' extra load.
  set feeder [net_driver $input_net]
  if {$feeder eq "" || ![is_clock_buffer [$feeder getInst]]} {
    continue
  }
  set sinks [input_loads $net]
  set parts [expr {min(4, max(2, ([llength $sinks] + 5) / 6))}]
  set groups [split_pins $sinks $parts]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$original getMaster] "[$original getName]_split_$clones"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split_$clones"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm X] connect $clone_net
    set sx 0
    set sy 0
    foreach pin $group {
      lassign [centre [[$pin getInst] getBBox]] x y
      incr sx $x
      incr sy $y
      $pin disconnect
      $pin connect $clone_net
    }
    set count [llength $group]
    $clone setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $clone setPlacementStatus PLACED
  }
}
puts "[dict size $crowded] crowded clock nets, $clones buffer copies added"

# Legalize the new buffers before timing is read from their places. The
# copies land in crowded parts of the lanes, and the default search of 100
# rows left a few registers without a site.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 200}

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

proc report_tree {title} {
  report_branches $title
  report_clock_latency -digits 3
  report_clock_skew -digits 3
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}
report_tree "clock tree, before repair"

# Repair
# Hold is repaired at both corners with margin, since sign-off extracts
# afresh and reads each corner alone.
repair_design -slew_margin 20 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 20

# Hold buffers load some wide mask nets past the slew limit. As in
# placement, the test ports are set free for the repair, which otherwise
# passes over the nets that case analysis holds constant.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports

# Legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 200}

# The hold buffers crowd the lanes, and legalization moved some cells far
# from their nets, which left minimum-size gates driving 0.15 pF at over
# 4 ns of slew. Repair runs again on the legal placement, and its own
# buffers are legalized in turn.
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree "clock tree, after repair and legalization"
report_check_types -max_slew -max_capacitance -violators
report_design_area
puts "clock tree stage took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)
