# pset hand-off: SPEF of the routed database at one corner
if {![file exists $::env(PSET_IN)] || ![file exists $::env(PSET_RULES)]} {
  error "missing input: $::env(PSET_IN) or $::env(PSET_RULES)"
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
read_db $::env(PSET_IN)

# Via resistance
# The platform's technology LEF gives the cut layers no resistance, so the
# extractor would count every via as a short. Take the kit's nominal values,
# which is what sign-off extracts with at every corner.
set tech_lef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
set channel [open $tech_lef]
set layer ""
set cut_layer 0
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut_layer 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut_layer 1
  } elseif {$cut_layer && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "cut layer $layer of the kit is not in the database"
    }
    $cut setResistance $ohms
    puts "via resistance $layer $ohms ohm"
    incr cuts
  }
}
close $channel
if {$cuts != 5} {
  error "found $cuts cut resistances in $tech_lef, expected mcon and via to via4"
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PSET_RULES)
file delete -force $::env(PSET_OUT)
write_spef $::env(PSET_OUT).part
file rename -force $::env(PSET_OUT).part $::env(PSET_OUT)
