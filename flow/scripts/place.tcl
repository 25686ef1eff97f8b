# pset placement repair and legalization, then the timing report
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
read_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set start [clock seconds]

# Tie cells
# Synthesis leaves one tie cell for each constant of a module. In r22 one
# conb_1 drove the tie-high inputs of the four delay SRAM wrappers over
# 1,484 um (u_delay_line/_323_), and the antenna rounds put 12 diodes and
# most of their markers on that net. Each load gets a tie cell of its own
# beside it, low outputs first as in the stock flow.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Port buffers
# buffer_ports passes over inputs under case analysis, so the test ports get
# theirs by hand. Left to itself it picks a delay cell.
set port_buffer sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set test_ports [get_ports {scan_enable test_mode}]
foreach port {scan_enable test_mode} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer
  }
}

# Electrical repair
# repair_design passes over nets that case analysis holds constant, which
# left the scan_enable net to the clock gates at 3 ns of slew. The test ports
# are set free for the repair and held again after it.
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports

# Setup repair
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# At the 45% outline the lane columns are full, and the default search of
# 100 rows left registers without a site.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect
puts "repair and legalization took [expr {[clock seconds] - $start}] s"

write_db $::env(PSET_OUT)

# Timing at the slow corner, functional mode
estimate_parasitics -placement
file mkdir $::env(PSET_REPORTS)
set reports $::env(PSET_REPORTS)
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > [file join $reports setup_ends.rpt]
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > [file join $reports setup_worst.rpt]
report_check_types -max_slew -max_capacitance -violators > [file join $reports electrical.rpt]
report_design_area
