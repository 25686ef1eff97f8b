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
proc met5_keep_out {rule} {
  set block [ord::get_db_block]
  set met5 [[ord::get_db_tech] findLayer met5]
  set open_boxes {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $met5} {
        set box [$guide getBox]
        lappend open_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set grid_ys [[$block getGCellGrid] getGridY]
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
# Vertical tracks run short in the columns beside the tables, so only met1
# and met2, which also carry the pin access, keep an adjustment. The notch
# gets no capacity at all, because its obstructions still left the global
# router a few tracks there. The region stays a few gcells clear of the
# strip pins on the notch edges.
proc global_route_setup {} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment met1 0.15
  set_global_routing_layer_adjustment met2 0.05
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
