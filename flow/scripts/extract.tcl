# pset parasitic extraction of a routed database, at the slow and fast corners
#
# Each corner is extracted with the kit's rules for its RC corner, as the
# sign-off reads it: maximum at the slow corner, minimum at the fast one.
# Extraction puts every wire in its own order first (OpenRCX), and the
# detailed router misreads some of the reordered wires: on r16's routed
# database it stopped with DRT-1010 (unsupported non-orthogonal wire) on 97
# nets whose reordered wire ends a path in a point with a zero extension
# round a corner. A session that will route again therefore takes its
# parasitics from a separate extraction run (this script with PSET_EXTRACT
# set), never from its own.
proc extract_corners {prefix} {
  set rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $rules_dir rules.openrcx.sky130A.$rc.calibre]
    set spef ${prefix}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Reads the SPEF files that extract_corners wrote, one for each corner; a
# missing file stops the session.
proc read_corners {prefix} {
  foreach corner {slow fast} {
    set spef ${prefix}_$corner.spef
    if {![file exists $spef]} {
      error "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
  }
}

if {[info exists ::env(PSET_EXTRACT)]} {
  source [file join [file dirname [info script]] load.tcl]
  load_design $::env(PSET_IN)
  extract_corners $::env(PSET_EXTRACT)
}
