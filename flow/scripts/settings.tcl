# Floorplan and placement settings for pset, shared by the stage scripts and the check

# Outline
set util_required 0.45
set util_target 0.38
set util_tolerance 0.01
set notch_width 1000.0
set core_margin_x 5.52
set core_margin_y 5.44

# Macros
set macro_halo 10.0
set edge_band 30.5
set west_band 30.5
set north_band 30.5
set south_band 38.0
set front_band 115.0
set read_channel 50.0
set delay_channel 120.0
set capture_band 40.0
set table_channel 50.0
set delay_gap 30.5
set control_channel 30.0
set row_reach 40.0
set min_logic_channel 100.0

# Pins
set strip_window 400.0
set pin_pitch_x 2.76
set pin_pitch_y 2.72
set pin_layer_x met2
set pin_layer_y met3

# Routing
set signal_layers met1-met4
set clock_layers met1-met5

# Placement
# Packed tighter than the usual 0.6, because spreading lengthens the wire
# more than it relieves the gcells: after the trees the global route
# overflowed by 6,805 tracks at 0.60, 4,562 at 0.68 and 6,872 at 0.76 (r09).
set place_density 0.68
set tap_distance 14
