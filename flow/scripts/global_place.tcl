# pset global placement
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_IN)
read_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 next to some cells breaks npc.2, so it gets a site of space each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Timing-driven only. Routability mode inflates cells in the narrow channels
# between the SRAMs and spreads them over the whole free area: at a 38%
# outline it raised the global-route overflow from 10,842 to 46,717 (r06).
set start [clock seconds]
global_placement -timing_driven -density $place_density
puts "global placement took [expr {[clock seconds] - $start}] s"

# Legalization
# A few cells are left inside the placement blockage of the delay-SRAM gap,
# where no row has a tap, and the early sign-off run reads this database.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 200}

# Buffers added during placement join the grid
global_connect

write_db $::env(PSET_OUT)
