source flow/common.tcl
load_stage 5_route
set ::clock_tree_built 1

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, since it drops the router's patches from its database.
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_route openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_1_eco_extract.log
read_extracted 5_route
read_flow_constraints "extracted parasitics of 5_route"
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# Cells on paths with less than margin ps of setup slack take SLVT, which keeps each cell's footprint
# and pins, so the routing stands. The resizer's own threshold swap crashed in the global router's
# callback on the top, so the swap is scripted. A cell with less than guard ps of hold slack keeps its
# threshold.
proc speed_up_failing_paths {margin guard rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set faster {}
    foreach inst [$block getInsts] {
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slack_max] < $margin && [get_property $pin slack_min] >= $guard} {
          dict set faster [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
        }
      }
    }
    if {![dict size $faster]} break
    dict for {name swap} $faster {
      [lindex $swap 0] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
    }
    stage_log "ECO: round $round, [dict size $faster] cells on failing paths to SLVT"
    report_worst_slack -max
  }
  report_worst_slack -min
}

# ECO
# The level's own change script works on the routed database and routes what it changes.
source flow/$level/eco.tcl

save_stage 5_1_eco
