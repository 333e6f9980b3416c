source flow/common.tcl
source flow/clocks.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $build/reports/${stage}_$mode.txt
set brief $build/reports/${stage}_${mode}_brief.txt
file mkdir $build/reports

# One corner a session, as sign-off times it: the port budgets count from the register nearest the mean
# clock arrival, and with both corners loaded the constraints pick one register for the two, which put
# hold up to 4.3 ps off sign-off's at FF (FUNC800 at SS, FUNC600 setup at FF, shift hold at FF). The slow
# session starts the mode's reports and the fast one adds to them.
load_stage $stage [list $corner]
set placed [expr {$stage in {2_floorplan 3_1_global_place 3_place}}]
set routed [expr {$stage in {5_route 5_1_eco 6_final}}]
set ::clock_tree_built [expr {!$placed}]

# PARASITICS
# A routed stage is extracted once, by the first session, and each corner reads the file.
if {$routed} {
  set spef $build/reports/$stage.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build/$stage.odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  }
  read_extracted $stage [list $corner]
  set parasitics "extracted parasitics of $stage"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
read_mode $mode $parasitics
# In shift, scan_en is left free: OpenSTA passes no clock through a clock gate whose test enable is held
# at 1, and the ring domain's registers behind its gates would go untimed here while sign-off times them.
if {$mode eq "SCAN_SHIFT"} {
  unset_case_analysis [get_ports scan_en]
}

# SUMMARY
set scene [sta::find_scene $corner]
set channel [open $brief [expr {$corner eq "slow" ? "w" : "a"}]]
if {$corner eq "slow"} {
  puts $channel "$level $stage $mode, one corner a session, constraints read on $parasitics"
}
foreach side {max min} {
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  puts $channel [format "%s %s wns %.1f ps tns %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# CLOCK LATENCY
# Minimum, mean and maximum latency of each clock at the registers and register file clock pins, with
# the latency behind the partitions' pins added from the lane's views for the lane clocks.
if {!$placed} {
  set sinks [concat [sta::all_registers -clock_pins] [get_pins -quiet {*/wclk */rclk}]]
  set sinks [lmap pin $sinks {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    expr {[string match u_lane_clk_mux/* [get_full_name $pin]] || [[$inst getMaster] isBlock] ? [continue] : $pin}
  }]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[catch {latency_spread $sinks $clock $corner} spread]} continue
    lassign $spread low mean high count
    set partitions [get_pins -quiet "u_lane*/[string tolower [string map {CK_ ck_} $clock]]"]
    if {[llength $partitions] && $clock in {CK_LF CK_LS CK_RING CK_SCAN}} {
      foreach pin $partitions {
        set arrival [clock_latency_ps $pin $clock $corner]
        if {$arrival eq ""} continue
        lassign [read_lane_latency $corner $clock $pin] inside_low inside_mean inside_high
        set low [expr {min($low, $arrival + $inside_low)}]
        set high [expr {max($high, $arrival + $inside_high)}]
      }
      puts $channel [format "%s %s latency %.1f to %.1f ps over the top's %d sinks and the partitions' flops, skew %.1f ps" \
        $clock $corner $low $high $count [expr {$high - $low}]]
    } else {
      puts $channel [format "%s %s latency %.1f to %.1f ps (mean %.1f) over %d sinks, skew %.1f ps" \
        $clock $corner $low $high $mean $count [expr {$high - $low}]]
    }
  }
}
close $channel

# PATHS
# The slow session gives the setup paths, the fast one the hold paths.
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end >> $brief
  set main_clock [expr {[info exists lane_clock] ? $lane_clock : "CK_SCAN"}]
  set channel [open $brief a]
  puts $channel "\nWorst register to register path on $main_clock"
  close $channel
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_group $main_clock -fields {fanout} -digits 1 >> $brief
  file copy -force $brief $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -fields {fanout slew} -digits 1 >> $report
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -fields {fanout slew} -digits 1 >> $report
  check_setup -verbose >> $report
} else {
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end >> $brief
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay min -fields {fanout slew} -digits 1 >> $report
}
