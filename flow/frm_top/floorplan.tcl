# BLOCK SIZES
set block [ord::get_db_block]
set db [ord::get_db]
set lane_master [$db findMaster frm_lane]
set ram_master [$db findMaster fakeregfile_64x64]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]

# DIE
# West to east: line buffer strip, partitions, channel, the two macro columns and the read side.
# The partitions stack from the south with a gap between them.
set lane_x [expr {$core_margin + $line_strip}]
set channel_x [expr {$lane_x + $lane_width}]
set column_a_x [expr {$channel_x + $channel_width}]
set column_b_x [expr {$column_a_x + $ram_width}]
set read_x [expr {$column_b_x + $ram_width + $macro_halo}]
set die_width [expr {ceil(($read_x + $read_width + $core_margin) / 0.54) * 0.54}]
set lane_pitch [expr {$lane_height + $partition_gap}]
set die_height [expr {ceil((4 * $lane_height + 3 * $partition_gap + 2 * $core_margin) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
stage_log [format "die %.2f x %.2f um" $die_width $die_height]

# PARTITIONS
# u_lane0 is south. Each sits on the row grid, west edge against the line buffer strip.
set lane_y {}
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$core_margin + $k * $lane_pitch}]
  set y [expr {round($y / 0.27) * 0.27}]
  lappend lane_y $y
  place_macro -macro_name u_lane$k -location [list $lane_x $y] -orientation R0
}

# MACROS
# Slice 2k (slice a of partition k) takes the lower row beside its partition, slice 2k+1 the upper,
# whose top is level with the partition's.
# Column A holds each slice's low half in R0, so its pins face the partition across the channel;
# column B holds the high half mirrored, with its pins facing the read side.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set name [$inst getName]
  if {![regexp {g_slice\[(\d)\]\.u_rbuf/u_sram_(low|high)/} [string map {\\ ""} $name] -> slice half]} {
    error "unexpected register file $name"
  }
  set k [expr {$slice / 2}]
  set y [expr {[lindex $lane_y $k] + ($slice % 2) * ($lane_height - $ram_height)}]
  set y [expr {floor($y / 0.27) * 0.27}]
  if {$half eq "low"} {
    place_macro -macro_name $name -location [list $column_a_x $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $column_b_x $y] -orientation MY
  }
}

# WEST EDGE: LINE BUS
# Each top pin sits level with the partition pin that it feeds, so the buffer strip wires run straight.
for {set k 0} {$k < 4} {incr k} {
  set base [expr {256 * $k}]
  set pins {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend pins "line_data\[[expr {$base + $bit}]\]" "line_data\[$bit\]"
  }
  lappend pins "line_valid\[$k\]" line_valid "line_fs\[$k\]" line_fs
  foreach {top_pin lane_pin} $pins {
    set mterm [$lane_master findMTerm $lane_pin]
    set box [$mterm getBBox]
    set y [expr {[lindex $lane_y $k] + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $top_pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
  }
}

# EAST EDGE: ODU BUS
# Slice 0 is south; each slice's data is in bit order with its frame and multiframe starts after it.
# valid and ready sit at the centre.
set odu_pins {}
for {set slice 0} {$slice < 8} {incr slice} {
  if {$slice == 4} {
    lappend odu_pins odu_valid odu_ready
  }
  lappend odu_pins {*}[bus_slice odu_data [expr {128 * $slice}] [expr {128 * $slice + 127}]] \
    "odu_fs\[$slice\]" "odu_mfs\[$slice\]"
}
set odu_pitch 0.192
place_edge_column $odu_pins east M4 [expr {$die_height / 2.0 - $odu_pitch * [llength $odu_pins] / 2.0}] $odu_pitch

# NORTH EDGE: CONTROL
# Clocks, resets and test controls stand over the channel, where the lane clock spine starts;
# the ring and scan pins follow to the east.
set north_pins [concat ck_lf ck_ls ck_core ck_ring ck_scan rst_lane_n rst_core_n rst_ring_n test_mode scan_en \
  [bus_ports ring_in_data] ring_in_sop [bus_ports ring_out_data] ring_out_sop [bus_ports scan_in] [bus_ports scan_out]]
place_edge_row $north_pins north M5 [expr {$channel_x + 1.0}] 0.48

# CLOCK SELECTS
# The lane clock mux sits in the middle of the channel, where the clock trunks branch to the
# partitions, so it sees the same trunk as their pins. The core and ring selects sit below their
# ports. Each is kept together so its inner nets stay short.
set clock_pin_y [[$lane_master findMTerm ck_lf] getBBox]
set clock_pin_y [ord::dbu_to_microns [expr {([$clock_pin_y yMin] + [$clock_pin_y yMax]) / 2}]]
set mux_y [expr {([lindex $lane_y 1] + [lindex $lane_y 2]) / 2 + $clock_pin_y}]
cluster_instance u_lane_clk_mux [expr {$channel_x + $channel_width / 2}] $mux_y 4.32 1.08
set north_y [expr {$die_height - $core_margin - 1.5}]
cluster_instance u_core_clk_sel [expr {$channel_x + 3.0}] $north_y 2.16 0.54
cluster_instance u_ring_clk_sel [expr {$channel_x + 6.0}] $north_y 2.16 0.54

# WELL TAPS
# Rows are cut around the partitions and macros with a halo, and every row piece gets taps.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
