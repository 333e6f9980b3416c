source flow/common.tcl
load_stage 5_1_eco
set ::clock_tree_built 1
read_flow_constraints

# EXTRACTED PARASITICS
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_1_eco openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_2_eco_setup_extract.log
read_spef -corner slow $build/reports/5_1_eco.spef
read_spef -corner fast $build/reports/5_1_eco.spef
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# The repair judges rerouted nets by placement estimates, and sign-off read the top's line inputs 5 ps
# below them (-1.9 ps). Cells on paths with less than 10 ps take SLVT on the extracted layout, which
# keeps the routing. A cell with less than 10 ps of hold slack keeps its threshold.
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set faster {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] < 10.0 && [get_property $pin slack_min] >= 10.0} {
        dict set faster [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name swap} $faster {
    [lindex $swap 0] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
  }
  stage_log "ECO: round $round, [dict size $faster] cells on paths under 10 ps to SLVT"
  report_worst_slack -max
}
report_worst_slack -min
save_stage 5_2_eco_setup
