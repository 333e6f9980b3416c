# CLOCKS
create_clock -name CK_LF -period 888.9 [get_ports ck_lf]
create_clock -name CK_LS -period 1111.1 [get_ports ck_ls]
create_clock -name CK_CORE -period 1000 [get_ports ck_core]
create_clock -name CK_RING -period 5000 [get_ports ck_ring]
create_clock -name CK_SCAN -period 10000 [get_ports ck_scan]
set lane_clock CK_LF
set lane_period 888.9

# LANE CLOCK MUX
# rate_sel low: CK_LF passes the mux and CK_LS stops at its NAND, so the top's lane clock is CK_LF.
set_case_analysis 1 [get_pins u_lane_clk_mux/u_lf_nand/B]
set_case_analysis 0 [get_pins u_lane_clk_mux/u_ls_nand/B]

# TEST CONTROLS
# Function: the clock selects pass the functional clocks and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PARTITION CLOCK PINS
# CK_LS only clocks the muxes' own enable flops in this mode, and CK_SCAN clocks nothing, so both
# stop at the partitions' pins rather than reach their views' arcs for clocks their selects do not pass.
set_sense -type clock -stop_propagation -clocks [get_clocks {CK_LS CK_SCAN}] [get_pins {u_lane*/ck_ls u_lane*/ck_scan}]

source constraints/frm_top/clocks.sdc
source constraints/frm_top/function.sdc
