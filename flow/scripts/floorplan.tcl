# pset floorplan: L outline, SRAMs, pins, scan flops and taps
source [file join [file dirname [info script]] load.tcl]

load_design $::env(PSET_SYNTH_DB)
read_mode func
set block [ord::get_db_block]

# Synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
puts [format "synthesized cell area %.0f um2" $cell_area]

# SRAMs by data flow
proc expect_macros {label insts master count} {
  set names [lmap inst $insts { $inst getName }]
  set masters [lsort -unique [lmap inst $insts { [$inst getMaster] getName }]]
  if {[llength $insts] != $count || $masters ne [list $master]} {
    error "$label: expected $count of $master, found [llength $insts] ($names)"
  }
  puts "$label: $names"
}

set table_master sky130_sram_2kbyte_1rw1r_32x512_8
set delay_master sky130_sram_1kbyte_1rw1r_32x256_8
set lane0_tables [macros_reached calo0_position* 4]
set lane1_tables [macros_reached calo1_position* 4]
set delay_srams {}
foreach inst [macros_reached strip_hits* 64] {
  if {[[$inst getMaster] getName] eq $delay_master} {
    lappend delay_srams $inst
  }
}
expect_macros "lane 0 tables" $lane0_tables $table_master 2
expect_macros "lane 1 tables" $lane1_tables $table_master 2
expect_macros "delay line" $delay_srams $delay_master 4

set table_lib [[ord::get_db] findMaster $table_master]
set delay_lib [[ord::get_db] findMaster $delay_master]
set table_w [to_um [$table_lib getWidth]]
set table_h [to_um [$table_lib getHeight]]
set delay_w [to_um [$delay_lib getWidth]]
set delay_h [to_um [$delay_lib getHeight]]

# Outline
# The west column stacks lane 1 and lane 0, two tables each, with the read
# channels inside each lane and the tables' port-0 faces meeting between them.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set row_height 2.72
set site_width 0.46
set column_height [expr {$south_band + 4 * $table_h + 2 * $read_channel + $table_channel + $north_band}]
set core_height [snap_up $column_height $row_height]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# The south-east arm holds the delay SRAMs in two rows around their read
# channel, with a band for the strip rows under the notch.
set arm_height [expr {$south_band + 2 * $delay_h + $delay_channel + $front_band}]
set notch_y [expr {$core_margin_y + [snap_up $arm_height $row_height]}]
set notch_height [expr {$die_height - $notch_y}]

set halo_area [expr {4 * ($table_w + 2 * $macro_halo) * ($table_h + 2 * $macro_halo) \
  + 4 * ($delay_w + 2 * $macro_halo) * ($delay_h + 2 * $macro_halo)}]
set free_area [expr {$cell_area / $util_target}]
set core_width [expr {($free_area + $halo_area + $notch_width * $notch_height) / $core_height}]
set core_width [snap_up $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set notch_x [expr {$die_width - [snap_up $notch_width $site_width]}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y $core_notch_x $core_notch_y \
                $core_notch_x $core_y1 $core_x0 $core_y1]
source [file join $platform_dir make_tracks.tcl]

# met4 tracks
# The platform's met4 pitch of 0.92 um leaves vertical routing short in the
# columns beside the tables, while met4's width, spacing and via rules allow
# 0.69 um (three met2 pitches over two).
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "met4"} {
    odb::dbTrackGrid_destroy $grid
  }
}
make_tracks met4 -x_offset 0.46 -x_pitch 0.69 -y_offset 0.46 -y_pitch 0.69

set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
set left_area [expr {$core_l_area - $halo_area}]
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f), L area %.0f um2" \
  $die_width $die_height [expr {$die_width - $notch_x}] $notch_height $notch_x $notch_y \
  [expr {$die_width * $die_height - ($die_width - $notch_x) * $notch_height}]]
puts [format "core L %.0f um2, macros with halos %.0f um2, left %.0f um2, utilization %.1f%%" \
  $core_l_area $halo_area $left_area [expr {100 * $cell_area / $left_area}]]

# The check reads the starting cell area back from the database.
odb::dbDoubleProperty_create $block pset_synth_cell_area $cell_area

# SRAM placement
# Gcells are 6.9 um from the origin, and a pin face must lie just past a
# gcell boundary, or the SRAM pins overflow the global route: a top face
# 0.8 um above a boundary, a bottom face 0.8 um below one. The turned
# tables keep their read face at the bottom and get that offset there. The
# turned delay SRAMs carry busy pins on both faces, and their height leaves
# no offset that suits both, so each face gets 4.8 um of free gcell below
# or above it. That gave 3,961 overflowing tracks after global placement,
# against 4,252 with the read face alone aligned (r11).
proc place_sram {inst x y orient} {
  global macro_halo
  set master [[$inst getMaster] getName]
  set height [to_um [[$inst getMaster] getHeight]]
  if {$orient in {R0 MY}} {
    set top [expr {floor(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set y [expr {$top - $height}]
  } else {
    set free [expr {[string match *1kbyte* $master] ? 4.8 : 6.1}]
    set y [expr {floor(($y - $free) / 6.9) * 6.9 + $free}]
  }
  set x [expr {round($x / 0.46) * 0.46}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [to_dbu $macro_halo]
  $inst setHalo $halo $halo $halo $halo 0
}

# West column, from the south: lane 1 then lane 0. The lower table of a lane
# has its read face (north) up, and the upper one is turned to face it. Both
# are mirrored east to west, so that the read-address face (addr1, csb1)
# looks at the calorimeter pins on the west edge and the port-0 control face
# at the logic column, where the configuration logic sits.
set table_x [expr {$core_x0 + $west_band}]
set y [expr {$core_y0 + $south_band}]
foreach tables [list $lane1_tables $lane0_tables] {
  lassign $tables lower upper
  place_sram $lower $table_x $y MY
  set y [expr {$y + $table_h + $read_channel}]
  place_sram $upper $table_x $y R180
  set y [expr {$y + $table_h + $table_channel}]
}
set column_right [expr {$table_x + $table_w + $macro_halo}]

# South-east arm: the delay SRAMs, read faces into one channel
set delay_right_x [expr {$core_x1 - $edge_band - $delay_w}]
set delay_left_x [expr {$delay_right_x - $delay_gap - $delay_w}]
set delay_lower_y [expr {$core_y0 + $south_band}]
set delay_upper_y [expr {$delay_lower_y + $delay_h + $delay_channel}]
lassign $delay_srams first second third fourth
place_sram $first $delay_left_x $delay_lower_y R0
place_sram $second $delay_right_x $delay_lower_y R0
place_sram $third $delay_left_x $delay_upper_y MX
place_sram $fourth $delay_right_x $delay_upper_y MX

# The gap between the two delay-SRAM columns is a routing channel for their
# control faces. Its rows, about 10 um wide between the halos, take no tap,
# so the gap gets a placement blockage beside each row of SRAMs. The read
# channel between the rows stays open, since its rows run across the gap and
# carry taps there.
foreach {left right} [list $first $second $third $fourth] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  odb::dbBlockage_create $block [expr {[$left_box xMax] + [to_dbu $macro_halo]}] \
    [expr {[$left_box yMin] - [to_dbu $macro_halo]}] [expr {[$right_box xMin] - [to_dbu $macro_halo]}] \
    [expr {[$left_box yMax] + [to_dbu $macro_halo]}]
}

# The delay SRAMs' read channel carries the cluster lists out to both lanes.
# Only a band of rows at each read face stays open for the capture
# registers, and the middle of the channel is kept for routing, since lane
# cells spilled into it and crowded its mouth at the logic column.
set lower_top [expr {[[$first getBBox] yMax] + [to_dbu [expr {$macro_halo + $capture_band}]]}]
set upper_bottom [expr {[[$third getBBox] yMin] - [to_dbu [expr {$macro_halo + $capture_band}]]}]
set list_channel_blockage [odb::dbBlockage_create $block [expr {[[$first getBBox] xMin] - [to_dbu $macro_halo]}] \
  $lower_top [expr {[[$second getBBox] xMax] + [to_dbu $macro_halo]}] $upper_bottom]

# The channel's mouth at the logic column stays clear of the global
# placer's cells (a soft blockage: repair and legalization may still use
# it), so that the cluster lists and the delay line's control can pass to
# both lanes. With lane 1's scoring logic placed there, the detailed router
# left 1,107 of 2,759 markers after its fourth iteration in the 200 um
# square around the mouth, mostly on met1 (b11f84d).
set mouth [odb::dbBlockage_create $block \
  [expr {[[$first getBBox] xMin] - [to_dbu [expr {$macro_halo + $mouth_width}]]}] \
  [expr {[[$first getBBox] yMax] + [to_dbu $macro_halo]}] \
  [expr {[[$first getBBox] xMin] - [to_dbu $macro_halo]}] \
  [expr {[[$third getBBox] yMin] + [to_dbu $mouth_rise]}]]
$mouth setSoft

set middle_channel [expr {$delay_left_x - $macro_halo - $column_right}]
puts [format "channel between lane 1 and the delay SRAMs %.1f um, lane 0 logic column %.1f um" \
  $middle_channel [expr {$core_notch_x - $column_right}]]
if {$middle_channel < $min_logic_channel || $core_notch_x - $column_right < $min_logic_channel} {
  error "the logic channels are under $min_logic_channel um: rearrange the floorplan"
}

# Notch keep-out
# Hard placement blockage over the notch for the global placer, and routing
# obstructions 1 um inside it on every layer, clear of the pins on its edges.
odb::dbBlockage_create $block [to_dbu $core_notch_x] [to_dbu $core_notch_y] \
  [to_dbu $die_width] [to_dbu $die_height]
foreach layer {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu [expr {$notch_x + 1}]] [to_dbu [expr {$notch_y + 1}]] [to_dbu $die_width] [to_dbu $die_height]
}

# Pins
proc bus_bits {pattern} {
  set bits [lmap bterm [ports_matching $pattern] { $bterm getName }]
  return [lsort -dictionary $bits]
}

# Pins go at their exact place on the edge: place_pin's -force_to_die_boundary
# knows only the die's bounding box, not the notch.
# Each pin's centre goes on a track of its layer (met2 x = 0.23 + 0.46 k,
# met3 y = 0.34 + 0.68 k). Off the tracks the detailed router stops on pin
# shapes off the manufacturing grid (DRT-0416, r05).
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc pin_row {names edge start step} {
  global notch_x notch_y pin_layer_x pin_layer_y
  set offset $start
  foreach name $names {
    set along_x [on_track $offset 0.23 0.46]
    set along_y [on_track $offset 0.34 0.68]
    switch $edge {
      south { set location [list $along_x 0.245] }
      notch_south { set location [list $along_x [expr {$notch_y - 0.245}]] }
      west { set location [list 0.4 $along_y] }
      notch_west { set location [list [expr {$notch_x - 0.4}] $along_y] }
    }
    if {$edge in {south notch_south}} {
      set layer $pin_layer_x
      set size {0.14 0.49}
    } else {
      set layer $pin_layer_y
      set size {0.8 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set offset [expr {$offset + $step}]
  }
  return $offset
}

# Strip map at the notch's inner corner: framing and row 0 on its south edge,
# row 1 on its west edge.
set strip_row0 {}
set strip_row1 {}
foreach bit [bus_bits strip_hits*] {
  scan $bit {strip_hits[%d]} index
  if {$index < 128} {
    lappend strip_row0 $bit
  } else {
    lappend strip_row1 $bit
  }
}
set x [pin_row {bx_start strip_valid strip_plane} notch_south [expr {$notch_x + 2 * $pin_pitch_x}] $pin_pitch_x]
set x [pin_row $strip_row0 notch_south $x $pin_pitch_x]
set y [pin_row $strip_row1 notch_west [expr {$notch_y + 2 * $pin_pitch_y}] $pin_pitch_y]
if {$x - $notch_x > $strip_window || $y - $notch_y > $strip_window} {
  error "strip pins reach beyond $strip_window um of the notch corner"
}

# Calorimeter clusters on the west edge, in each lane's read channel
foreach lane {0 1} tables [list $lane0_tables $lane1_tables] {
  set lower_top [to_um [[[lindex $tables 0] getBBox] yMax]]
  set upper_bottom [to_um [[[lindex $tables 1] getBBox] yMin]]
  set names [concat calo${lane}_valid [bus_bits calo${lane}_position*] [bus_bits calo${lane}_energy*]]
  set span [expr {([llength $names] - 1) * $pin_pitch_y}]
  pin_row $names west [expr {($lower_top + $upper_bottom - $span) / 2}] $pin_pitch_y
}

# South edge: candidates at the foot of the logic column, clocks and resets
# at the centre, AHB east of them under the delay SRAMs, test ports spread
# over the rest. Spread under the tables, the candidate pins pulled lane 1's
# selection into the south band, 10,300 um2 of it (r11).
# Packed beside the lane 1 column, the AHB pins' port buffers and the slave
# filled its foot to nearly every site (r04), so they go to the arm's band.
set x [expr {$column_right + 4}]
foreach lane {1 0} {
  set x [pin_row [concat cand${lane}_valid [bus_bits cand${lane}_word*]] south $x $pin_pitch_x]
}

set centre [expr {round($die_width / 2 / $pin_pitch_x) * $pin_pitch_x}]
pin_row {rst_core_n clk_core clk_fabric rst_fabric_n} south [expr {$centre - $pin_pitch_x}] [expr {2 * $pin_pitch_x}]

set ahb_names [concat ahb_hsel ahb_hready ahb_hwrite [bus_bits ahb_htrans*] [bus_bits ahb_hsize*] \
  [bus_bits ahb_hburst*] [bus_bits ahb_hprot*] [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] \
  ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*]]
set ahb_end [pin_row $ahb_names south [expr {$centre + 30}] $pin_pitch_x]

set test_names [concat scan_enable test_mode [bus_bits scan_in*] [bus_bits scan_out*]]
set test_start [expr {$ahb_end + 30}]
set test_step [expr {($core_x1 - 20 - $test_start) / [llength $test_names]}]
pin_row $test_names south $test_start $test_step

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Scan flops
# scan_replace leaves SCE and SCD open, and they stay so until the chains are
# stitched. repair_design stalls on a scan_enable net with all 5,000 enables
# (no progress in 15 minutes), so that net will need its own buffer tree.
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"

# Rows under the list channel's blockage
# The rows there are cut around it before the taps go in. Left whole, their
# taps inside the blockage fail the detailed placer's row check (DPL-0033),
# and without taps the sign-off's tap check counts them as untapped rows.
set blocked [$list_channel_blockage getBBox]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$blocked yMax] || [$box yMax] <= [$blocked yMin] || \
      [$box xMax] <= [$blocked xMin] || [$box xMin] >= [$blocked xMax]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x0 y
  set x1 [expr {$x0 + [$row getSiteCount] * $site_width}]
  odb::dbRow_destroy $row
  incr cut
  set left_sites [expr {([$blocked xMin] - $x0) / $site_width}]
  set right_x [expr {$x0 + int(ceil(double([$blocked xMax] - $x0) / $site_width)) * $site_width}]
  set right_sites [expr {($x1 - $right_x) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_width
  }
}
puts "$cut rows cut around the list channel's blockage"

# Taps, clear of the macro halos
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo


write_db $::env(PSET_OUT)
