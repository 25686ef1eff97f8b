# pset port slacks at one corner, from the hand-off SDC and SPEF
source [file join [file dirname [info script]] load.tcl]

set corner $::env(PSET_CORNER)

# One corner in the session
load_routed_corner $corner $::env(PSET_IN) $::env(PSET_SPEF) $::env(PSET_SDC)
set ::clock_tree_built 1
read_sdc $::env(PSET_SDC)

# Worst slack of each port group
set groups {
  strip {inputs {bx_start strip_*}}
  calorimeter {inputs {calo*}}
  ahb {inputs {ahb_h* rst_fabric_n}}
  scan_in {inputs {scan_in*}}
  candidates {outputs {cand*}}
  ahb_out {outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}}
  scan_out {outputs {scan_out*}}
}
foreach {name spec} $groups {
  lassign $spec direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "no ports for group $name"
  }
  foreach delay {max min} {
    if {$direction eq "inputs"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      error "no $delay path for group $name"
    }
    set path [lindex $paths 0]
    puts [format "port %s %s %s %s %.3f ns at %s" $corner $name $direction \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
