# Floorplan and placement settings for pset, shared by the stage scripts and the check

# Outline
set util_required 0.45
# The flow starts at 30%, below the required 45%. After scan, repair and the
# trees, at a placement density of 0.68, the global route overflowed by
# 15,207 tracks at 38%, 3,262 at 33%, 2,029 at 30% and 1,893 at 27% (r11).
# What is left at 30% sits at SRAM faces and pins.
set util_target 0.30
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
set mouth_width 90.0
set mouth_rise 30.0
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
# The detailed router's markers sit on met1 in the lanes' dense logic, among
# small NAND and inverter cells, so the cells are spread a little. At the
# 30% outline the first two detailed-route iterations ended with 54,148 and
# 30,218 markers at 0.68, and 50,129 and 23,885 at 0.55. At 0.45 the wire
# grew so much that the global route overflowed by 9,402 tracks after the
# trees, against 2,238 at 0.55 (r11).
set place_density 0.55
set tap_distance 14
