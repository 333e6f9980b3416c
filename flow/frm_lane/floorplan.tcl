# DIE SIZE
# The die is 2.5:1 and its core holds the final cells (taps, clock tree and hold cells included) at
# 54%. Those grow from the synthesized area by the factor that the routed lane showed, and the core
# height is a whole number of row pairs, so that both supply rails keep their order.
set final_area [expr {[cell_area] * $final_growth}]
set row_pair [expr {2 * 0.27}]
set core_target [expr {$final_area / $target_utilization}]

# Die height h solves (aspect * h - 2 * margin_x) * (h - 2 * margin_y) = core area.
set b [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
set h [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * (4 * $core_margin_x * $core_margin_y - $core_target))) / (2 * $aspect_ratio)}]
set die_height [expr {2 * $core_margin_y + round(($h - 2 * $core_margin_y) / $row_pair) * $row_pair}]
set die_width [expr {round($die_height * $aspect_ratio / 0.054) * 0.054}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
stage_log [format "die %.2f x %.2f um (%.0f um2) for %.0f um2 of synthesized cells, %.0f um2 final at %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] [cell_area] $final_area \
  [expr {100.0 * $final_area / ($core_width * $core_height)}]]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# WEST EDGE: LINE BUS
# Slice a (bits 127:0) fills the south half and slice b the north half, lowest bit first.
# Valid and frame strobe serve both slices, so they sit between them.
set line_pins [concat [bus_slice line_data 0 127] line_valid line_fs [bus_slice line_data 128 255]]
set line_pitch 0.192
set line_start [expr {$die_height / 2.0 - $line_pitch * [llength $line_pins] / 2.0}]
place_edge_column $line_pins west M4 $line_start $line_pitch

# EAST EDGE: BUFFER WRITES, CONTROL, RING AND CLOCKS
# Slice a's write port is south and slice b's north, so each lines up with its macros at the top.
# The clock pins sit at the centre of the edge, with control south of them and the ring north.
set slice_a [concat [bus_slice wr_data 0 127] [bus_slice wr_valid 0 0] [bus_slice wr_fs 0 0] \
  [bus_slice wr_mfs 0 0] [bus_slice wr_lock 0 0] [bus_slice wr_mfas 0 7]]
set slice_b [concat [bus_slice wr_data 128 255] [bus_slice wr_valid 1 1] [bus_slice wr_fs 1 1] \
  [bus_slice wr_mfs 1 1] [bus_slice wr_lock 1 1] [bus_slice wr_mfas 8 15]]
set control [concat map_apply rate_sel rst_lane_n rst_ring_n test_mode scan_en [bus_ports scan_in] [bus_ports scan_out]]
set clocks {ck_lf ck_ls ck_ring ck_scan}
set ring [concat [bus_ports ring_in_data] ring_in_sop [bus_ports ring_out_data] ring_out_sop]

set east_pitch 0.144
set clock_pitch 0.384
set centre [expr {$die_height / 2.0}]
set south [concat $slice_a $control]
set clock_start [expr {$centre - $clock_pitch * 1.5}]
place_edge_column $south east M4 [expr {$clock_start - $clock_pitch - $east_pitch * ([llength $south] - 1)}] $east_pitch
place_edge_column $clocks east M4 $clock_start $clock_pitch
place_edge_column [concat $ring $slice_b] east M4 [expr {$clock_start + 4 * $clock_pitch}] $east_pitch

# CLOCK SELECTS
# The lane clock mux and the ring clock select sit together beside the clock pins, so the mux's
# inner nets stay short and the tree starts at the pins.
set select_x [expr {$die_width - $core_margin_x - 3.0}]
cluster_instance u_lane_clk_mux $select_x $centre 4.32 1.08
cluster_instance u_ring_clk_sel $select_x [expr {$centre + 1.35}] 2.16 0.54

# WELL TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
