source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
file mkdir $build/views

# A session with one corner, and an SDC without driving cells: write_timing_model would
# otherwise fold the slow corner or the port driver's delay into every arc.
read_physical
read_libraries [list $corner]
read_db $build/$stage.odb
set_parasitic_estimates
set timing_view 1
read_mode $main_mode

# Every mode in one view: both line clocks pass the lane clock mux and the scan clock passes the
# clock selects, so the view has arcs from ck_lf, ck_ls, ck_ring and ck_scan. The top's clocks pick
# the ones that apply in each of its modes.
unset_case_analysis [get_pins {u_lane_clk_mux/u_lf_nand/B u_lane_clk_mux/u_ls_nand/B}]
unset_case_analysis [get_ports {test_mode scan_en}]
create_clock -name CK_SCAN -period 10000 [get_ports ck_scan]
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
