source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set report $build/reports/${stage}_$mode.txt
set brief $build/reports/${stage}_${mode}_brief.txt
file mkdir $build/reports
load_stage $stage
set placed [expr {$stage in {2_floorplan 3_1_global_place 3_place}}]
set ::clock_tree_built [expr {!$placed}]
read_mode $mode
if {$placed || $stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# SUMMARY
set channel [open $brief w]
puts $channel "$level $stage $mode"
foreach corner {slow fast} side {max min} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts $channel [format "%s %s wns %.1f ps tns %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format end >> $brief
set main_clock [expr {[info exists lane_clock] ? $lane_clock : "CK_SCAN"}]
set channel [open $brief a]
puts $channel "\nWorst register to register path on $main_clock"
close $channel
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_group $main_clock -fields {fanout} -digits 1 >> $brief

# PATHS
file copy -force $brief $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
check_setup -verbose >> $report
