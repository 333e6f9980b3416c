source flow/common.tcl
load_stage 5_2_eco_setup
report_design_area

# FILL
# Each threshold voltage has its own implant, so gaps take fillers of every one of them.
set fillers {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# HAND-OFF VIEWS
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
