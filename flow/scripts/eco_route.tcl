# pset routed ECO, second stage: detailed route of the repaired placement
# The repair before it is eco.tcl, the antenna rounds and fill after it antenna.tcl.
source [file join [file dirname [info script]] eco_common.tcl]
eco_open 0

unroute_trunk $trunk_rule
unroute_listed_pins

# Detailed route of the changed nets
# The route stops after a few iterations, and the antenna stage's routes go
# on from its wires: each of them draws the trunk and the diode nets again,
# so a tail of iterations spent here would be spent again there. In r18
# this route took 17 iterations and 6,123 s to end clean on 14 threads
# (first run), and 12 iterations had left 199 markers after about three
# hours on 8 (second run), the twelfth alone taking 55 minutes.
set markers [route_changes $trunk_rule $reports eco 1]
puts "ECO route took [expr {[clock seconds] - $start}] s"
write_db $::env(PSET_OUT)

# Timing of the repaired route, on a fresh extraction after the database is
# written (extraction reorders the wires; scripts/extract.tcl says why)
extract_corners [file join $reports eco_repaired]
report_state "routed, after the repair (its route capped, $markers markers left)"
