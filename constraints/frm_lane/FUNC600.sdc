# CLOCKS
create_clock -name CK_LF -period 888.9 [get_ports ck_lf]
create_clock -name CK_LS -period 1111.1 [get_ports ck_ls]
create_clock -name CK_RING -period 5000 [get_ports ck_ring]
set lane_clock CK_LS
set lane_period 1111.1

# LANE CLOCK MUX
# rate_sel high: CK_LS passes the mux and CK_LF stops at its NAND, so ck_lane carries CK_LS alone.
set_case_analysis 0 [get_pins u_lane_clk_mux/u_lf_nand/B]
set_case_analysis 1 [get_pins u_lane_clk_mux/u_ls_nand/B]

# TEST CONTROLS
# Function: the clock selects pass the functional clocks and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/frm_lane/clocks.sdc
source constraints/frm_lane/function.sdc
