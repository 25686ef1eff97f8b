# Slow-corner timing session shared by the checks

# A check that can't run stops at once
proc fail {item message} {
  puts "FAIL $item: $message"
  exit 1
}

# Reads the slow corner's views, the database and one SDC with the tree built,
# then the parasitics: a given SPEF, an extraction of a routed database into
# extracted_spef, or the placement estimate. Returns which one it used.
proc load_slow_corner {item db_file sdc_file spef_file extracted_spef} {
  foreach file [list $db_file $sdc_file] {
    if {![file exists $file]} {
      fail $item "$file does not exist"
    }
  }
  set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
  if {![file exists $cell_lib]} {
    fail $item "$cell_lib does not exist"
  }
  read_liberty $cell_lib
  set macro_libs [glob -nocomplain [file join $::env(PSET_MACROS) *.lib]]
  if {![llength $macro_libs]} {
    fail $item "no SRAM Liberty view in $::env(PSET_MACROS)"
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $db_file
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
      fail $item "no Liberty view of $master"
    }
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    fail $item "$sdc_file was not read: $message"
  }
  set_propagated_clock [all_clocks]
  source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef_file ne ""} {
    read_spef $spef_file
    return "SPEF $spef_file"
  }
  # The slow corner is ss with maximum RC, as sign-off reads it, so a routed
  # database is extracted with the kit's maximum rules.
  if {$routed} {
    set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
    if {![file exists $rules]} {
      fail $item "$rules does not exist"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $extracted_spef
    read_spef $extracted_spef
    return "extracted from the routing"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
