# Session setup shared by the stage scripts

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir settings.tcl]

set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set macro_dir $::env(PSET_MACROS)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set constraints_dir [file normalize [file join $script_dir .. constraints]]
set ::env(PSET_CONSTRAINTS) $constraints_dir

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Libraries by corner, and the design
proc load_design {db_file} {
  global cell_lib_dir macro_dir sram_masters platform_dir

  define_corners slow fast
  read_liberty -corner slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
  read_liberty -corner fast [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
  foreach corner {slow fast} {
    foreach master $sram_masters {
      read_liberty -corner $corner [file join $macro_dir $master.lib]
    }
  }

  read_db $db_file
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
  source [file join $platform_dir setRC.tcl]
}

# One corner of the routed block, with its extracted parasitics
proc load_routed_corner {corner db_file spef_file sdc_file} {
  global cell_lib_dir macro_dir sram_masters

  foreach file [list $db_file $spef_file $sdc_file] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
  foreach master $sram_masters {
    read_liberty [file join $macro_dir $master.lib]
  }
  read_db $db_file
  read_spef $spef_file
}

proc read_mode {mode} {
  global constraints_dir
  read_sdc [file join $constraints_dir pset_$mode.sdc]
}

# Unit conversion
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ports by name pattern, and the macros that they reach forward through at
# most depth cells
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend found $bterm
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

proc macros_reached {pattern depth} {
  set nets [lmap bterm [ports_matching $pattern] { $bterm getNet }]
  set seen [dict create]
  set found {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Routing obstructions on met5 over every gcell row, apart from the spans
# that the met5 guides of nets under the given rule cover
# A guide is one gcell (6.9 um) tall, too little for a 3.2 um trunk with its
# doubled spacing to the obstructions on both sides, so in r09 the router
# took the trunk's horizontal legs down to met3. Each guide therefore opens
# two gcells around it, which always holds the track midway between a VDD
# and a VSS strap.
proc met5_keep_out {rule} {
  set block [ord::get_db_block]
  set met5 [[ord::get_db_tech] findLayer met5]
  set grid_ys [[$block getGCellGrid] getGridY]
  set margin [expr {2 * ([lindex $grid_ys 2] - [lindex $grid_ys 1])}]
  set open_boxes {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $met5} {
        set box [$guide getBox]
        lappend open_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  lappend grid_ys [[$block getDieArea] yMax]
  set die_x0 [[$block getDieArea] xMin]
  set die_x1 [[$block getDieArea] xMax]
  set obstructions {}
  for {set row 0} {$row < [llength $grid_ys] - 1} {incr row} {
    set y0 [lindex $grid_ys $row]
    set y1 [lindex $grid_ys [expr {$row + 1}]]
    if {$y1 <= $y0} {
      continue
    }
    set spans {}
    foreach box $open_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend spans [list $bx0 $bx1]
      }
    }
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend obstructions [odb::dbObstruction_create $block $met5 $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $die_x1} {
      lappend obstructions [odb::dbObstruction_create $block $met5 $x $y0 $die_x1 $y1]
    }
  }
  puts "met5 open over [llength $open_boxes] trunk guides, [llength $obstructions] obstructions elsewhere"
  return $obstructions
}

# Global-route capacity, shared by routing and the routed ECO
# met1 and met2 also carry the pin access, so they keep an adjustment. At
# 0.15 and 0.05 the detailed router of r09 left most of its shorts on met1
# in the lane column, where the global route showed no overflow, while met3
# and met4 stayed below 40% used. At 0.40 and 0.20 the global router moves
# that traffic up, and the detailed router's second iteration ended with
# 67,702 markers instead of 76,011 on the same trees (r10). The notch gets
# no capacity at all, because its obstructions still left the global router
# a few tracks there. The region stays a few gcells clear of the strip pins
# on the notch edges.
proc global_route_setup {} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment met1 0.40
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.0

  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch_x [$point getX]
      set notch_y [$point getY]
    }
  }
  set notch_region [list [expr {[to_um $notch_x] + 15}] [expr {[to_um $notch_y] + 15}] [to_um [$die xMax]] [to_um [$die yMax]]]
  foreach layer {met1 met2 met3 met4 met5} {
    set_global_routing_region_adjustment $notch_region -layer $layer -adjustment 1.0
  }
}
