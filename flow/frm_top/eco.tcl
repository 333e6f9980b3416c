# THRESHOLD SWAP
# Setup repair at global route leaves the top just above the specification's 28% SLVT share. SLVT cells
# with setup slack to spare go back to RVT, whose cells have the same footprint and pins, so the routing
# stands. Hold only gains from the slower cells. The candidates are chosen on one timing, then swapped.
# Hold cells keep SLVT, which the hold repair chose because its delay grows least from FF to SS: on a
# write path with several of them, each with slack to spare, the swap took 28 ps more than the path had.
set block [ord::get_db_block]
set spare_slack_ps 150.0
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
  incr slvt
  if {[$master getName] in [concat $hold_buffers $hold_cell]} continue
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack < $spare_slack_ps} continue
  lappend candidates $inst ${base}_ASAP7_75t_R
}
foreach {inst rvt} $candidates {
  $inst swapMaster [[ord::get_db] findMaster $rvt]
}
stage_log "ECO: [expr {[llength $candidates] / 2}] of $slvt SLVT cells swapped to RVT, each with at least $spare_slack_ps ps of setup slack"
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# The swap above takes setup from paths whose cells each had slack to spare, and a few ps on the
# odu_ready fan-out are cheapest as SLVT on the failing paths.
speed_up_failing_paths 5.0 15.0 6

# REPAIR WITH INCREMENTAL ROUTING
set_max_fanout 32 [current_design]
# Unbuffering is left out: with it, the incremental global router stopped with GRT-0703 on the first
# move, at a register file's write pin behind its chain of hold cells.
set eco_spef $build/reports/5_route.spef

# LINE INPUT HOLD CELLS
# The line inputs count from the top register nearest the block's mean lane clock arrival, which sits
# 7 ps after that mean at SS, since the top's lane tree runs later than the partitions'. Hold repair at
# the top's 20 ps margin put a hold cell beside some line ports, and four of them then missed setup by
# 0.9 ps (top-signoff-13). On a line input with less than the floor of setup slack, the hold cell at the
# port comes out where the floor of hold slack remains without it. The port's net is then kept from the
# later hold repair in shift, which would put the cell back for the margin alone.
proc release_line_hold_cells {floor} {
  set block [ord::get_db_block]
  set released 0
  foreach port [get_ports {line_data[*] line_valid[*] line_fs[*]}] {
    if {[get_property $port slack_max] >= $floor} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set cells [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $cells] != 1} continue
    set cell [lindex $cells 0]
    set delay [expr {[get_property [sta::find_pin [$cell getName]/Y] arrival_min_fall] \
      - [get_property [sta::find_pin [$cell getName]/A] arrival_min_fall]}]
    if {[get_property $port slack_min] - $delay < $floor} continue
    set output [[$cell findITerm Y] getNet]
    foreach iterm [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm A] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $net setDoNotTouch 1
    incr released
  }
  stage_log "ECO: $released hold cells taken off line inputs with less than $floor ps of setup slack"
}

set eco_edits {
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup -setup_margin 30 -sequence "sizeup,swap,buffer,vt_swap"
  repair_hold
  release_line_hold_cells 10.0
}
source flow/eco_repair.tcl
