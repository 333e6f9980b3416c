source flow/clocks.tcl
set block [ord::get_db_block]

# LONG NETS
# The odu_ready selects fan out over the port registers, and placement and global routing read their
# wires well short of extraction (50 ps of delay, slews up to 0.7 ns against 0.32), so long nets get
# repeaters and a slew margin before the tree. test_mode is freed for this repair alone: held by case
# analysis, its net to the clock selects and reset synchronizers was left unbuffered.
# The read side's select nets reached 86 loads on one buffer, whose routed wires broke the slew limit
# at FF (0.357 ns against 0.32, top-signoff-3), so fan-out is bounded for this repair too.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design -max_wire_length 60 -slew_margin 40 -cap_margin 20

# REGISTER FILE CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked apart from the
# flops, so their clock pins leave their nets now and are joined to the trees afterwards.
set write_clock_pins {}
set read_clock_pins {}
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  lappend column_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set iterm [$inst findITerm wclk]
  lappend write_clock_pins $iterm
  $iterm disconnect
  set iterm [$inst findITerm rclk]
  lappend read_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# TRUNKS
# Each clock port feeds the partitions' pins and the top's own selects through cells in the
# channel, side by side along its west edge. The line clocks get inverter trunks, since the
# specification's pulse width leaves no room for duty-cycle distortion at the lane clock muxes.
set channel_x [expr {[ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]] + 0.5}]
foreach port {ck_lf ck_ls} {
  build_line_trunk $port $channel_x $line_trunk_inverter $line_trunk_first_inverter
  set channel_x [expr {$channel_x + 0.6}]
}
set trunks {}
foreach port {ck_ring ck_scan} {
  dict set trunks $port [build_trunk $port $channel_x $trunk_buffer $partition_pin_driver]
  set channel_x [expr {$channel_x + 0.6}]
}

# TREES BELOW THE SELECTS
# Only the nets behind the lane clock mux, the clock selects and the ring domain's clock gates get a
# tree; the trunks above stay as built.
set tree_nets [clock_tree_nets {u_lane_clk_mux lane_clock u_core_clk_sel core_clock u_ring_clk_sel ring_clock}]
set lane_root [lindex $tree_nets 0]
set clock_nets [lmap net $tree_nets {$net getName}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# The tree builder leaves each select's output gate at its root buffer until the cells are legalized
# again, which hid the wire from the select to the root (120 um for the core tree) from every latency
# measured below. So the cells are legalized first.
detailed_placement

# SELECT DRIVERS
# The tree builder puts each root buffer at its sinks' centre, and the select's NAND2x1 drove that wire
# at 0.34 ns of slew (core tree, top-signoff-3). A buffer beside each select drives it instead.
foreach {select root} {u_core_clk_sel core_clock u_ring_clk_sel ring_clock} {
  set output [[$block findInst "$select\\/u_out_nand"] findITerm Y]
  insert_buffer -buffer_cell $trunk_buffer -net [[$output getNet] getName] \
    -buffer_name ${root}_select_buffer -net_name ${root}_select
  set buffer [[lindex [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  stage_log [format "%s drives its tree from %s at (%s)" $select [$buffer getName] [join [iterm_centre [$buffer findITerm Y]] ", "]]
}

# The lane clock mux's buffer has an input like the NAND2 input that u_tm_nand drives, so the rise and
# fall delays of the two last NANDs cancel; the balance buffers below go between it and the tree.
set output [[$block findInst "u_lane_clk_mux\\/u_out_nand"] findITerm Y]
insert_buffer -buffer_cell $mux_output_buffer -net [[$output getNet] getName] -location [iterm_centre $output] \
  -buffer_name lane_clock_select_buffer -net_name lane_clock_select

set flop_root_buffer [[lindex [lmap iterm [$lane_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]

# WRITE CLOCKS
# The sixteen write clock pins face the channel (column A) or the read side (column B), far from the
# lane flops in the middle of the channel. They get a small binary tree of their own from the lane
# root, along the channel's east edge, with one leaf for the four pins of each partition's two slices.
set spine_x [expr {[tcl::mathfunc::min {*}$column_x] - 2.0}]
set write_root_buffer [binary_clock_tree write_clock $lane_root $write_clock_pins $spine_x $write_clock_buffer 4]

# READ CLOCKS
hang_on_leaves $read_clock_pins

# LANE TREE BALANCE
# First the write clock tree and the flops' tree are brought level with each other by a buffer ahead
# of the earlier one. Then, since each partition's tree serves about 4,400 flops and is longer than the
# top's, buffers between the top's mux and both trees make up the difference at the slow corner: the
# mean latency of the top's flops and write clocks becomes that of the partitions' flops, which is the
# arrival at a partition's pin plus the mean latency that the lane's view run measured behind it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_sinks [lmap iterm [tree_sinks [[$flop_root_buffer findITerm Y] getNet]] {iterm_pin $iterm}]
set write_sinks [lmap iterm $write_clock_pins {iterm_pin $iterm}]
set gain 35.0 ;# one balance buffer at SS, until measured
for {set added 0} {$added < 4} {incr added} {
  set flop_mean [lindex [latency_spread $flop_sinks CK_LF slow] 1]
  set write_mean [lindex [latency_spread $write_sinks CK_LF slow] 1]
  if {abs($flop_mean - $write_mean) <= $gain / 2} break
  set early [expr {$flop_mean < $write_mean ? $flop_root_buffer : $write_root_buffer}]
  insert_buffer -buffer_cell $balance_buffer -load_pins [list [iterm_pin [$early findITerm A]]] \
    -location [iterm_centre [$early findITerm A]] -buffer_name lane_level_buffer$added -net_name lane_level$added
  estimate_parasitics -placement
}
stage_log [format "lane tree: %d buffers level the flops (mean %.1f ps) and the write clocks (mean %.1f ps) at SS" \
  $added $flop_mean $write_mean]

set partition_means [lmap k {0 1 2 3} {
  set pin [sta::find_pin u_lane$k/ck_lf]
  expr {[clock_latency_ps $pin CK_LF slow] + [lindex [read_lane_latency slow CK_LF $pin] 1]}
}]
set target [expr {[tcl::mathop::+ {*}$partition_means] / 4.0}]
set top_sinks [concat $flop_sinks $write_sinks]
lassign [iterm_centre [$lane_root getFirstOutput]] mux_x mux_y
for {set added 0} {$added < 20} {incr added} {
  set mean [lindex [latency_spread $top_sinks CK_LF slow] 1]
  if {$mean + $gain / 2 >= $target} break
  insert_buffer -buffer_cell $balance_buffer -net [$lane_root getName] -location [list $mux_x $mux_y] \
    -buffer_name lane_balance_buffer$added -net_name lane_balance$added
  estimate_parasitics -placement
  set gain [expr {[lindex [latency_spread $top_sinks CK_LF slow] 1] - $mean}]
}
stage_log [format "lane tree: %d balance buffers, mean latency %.1f ps against %.1f ps at the partitions' flops (SS)" \
  $added $mean $target]

# RING TREE BALANCE
# The top's ring tree is short beside the partitions', whose ring flops sat 176 ps after the top's at
# SS and 99 ps at FF. Chain 19 and the top's ring node then launch well before the mean ring arrival,
# which the port budgets count from once both levels are flat: scan_out[19] missed hold at FF by
# 2.6 ps (flat-2). Buffers between the ring select's driver and its tree make up the difference at
# SS, as for the lane tree, against the partitions' pin arrival plus the ring latency of the lane's view.
set ring_select_output [[$block findInst "u_ring_clk_sel\\/u_out_nand"] findITerm Y]
set ring_select_buffer [[lindex [lmap iterm [[$ring_select_output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set ring_root [[$ring_select_buffer findITerm Y] getNet]
set ring_sinks [lmap iterm [tree_sinks $ring_root] {iterm_pin $iterm}]
set ring_partition_means [lmap k {0 1 2 3} {
  set pin [sta::find_pin u_lane$k/ck_ring]
  expr {[clock_latency_ps $pin CK_RING slow] + [lindex [read_lane_latency slow CK_RING $pin] 1]}
}]
set ring_target [expr {[tcl::mathop::+ {*}$ring_partition_means] / 4.0}]
lassign [iterm_centre [$ring_select_buffer findITerm Y]] ring_x ring_y
set gain 35.0 ;# one balance buffer at SS, until measured
for {set added 0} {$added < 20} {incr added} {
  set mean [lindex [latency_spread $ring_sinks CK_RING slow] 1]
  if {$mean + $gain / 2 >= $ring_target} break
  insert_buffer -buffer_cell $balance_buffer -net [$ring_root getName] -location [list $ring_x $ring_y] \
    -buffer_name ring_balance_buffer$added -net_name ring_balance$added
  estimate_parasitics -placement
  set gain [expr {[lindex [latency_spread $ring_sinks CK_RING slow] 1] - $mean}]
}
stage_log [format "ring tree: %d balance buffers, mean latency %.1f ps against %.1f ps at the partitions' flops (SS)" \
  $added $mean $ring_target]

# WRITE PORT HOLD CELLS
# At FF a partition's output flop reaches a register file's write pin before the macro's hold time is
# over, and the trees are kept level rather than skewed to cover it. So each write input gets hold
# cells beside it, as many as its hold slack at FF needs with the flow's margin: in the channel for
# column A, on the read side for column B, whose pins face east. The cells are weak, so they sit at the
# pin and the long wire from the channel keeps its stronger driver.
set hold_count 0
set write_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(wdata_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} continue
    set pin [iterm_pin $iterm]
    lappend write_pins $pin
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    lassign [iterm_centre $iterm] x y
    for {set count [expr {int(ceil(($hold_margin - $slack) / $hold_cell_delay))}]} {$count > 0} {incr count -1} {
      insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name write_hold_buffer$hold_count -net_name write_hold$hold_count
      incr hold_count
    }
  }
}
estimate_parasitics -placement
stage_log [format "write ports: %d hold cells on %d pins, worst hold slack there now %.1f ps" $hold_count \
  [llength $write_pins] [tcl::mathfunc::min {*}[lmap pin $write_pins {get_property $pin slack_min}]]]

# SHIFT MODE LEVELS
# In shift the scan clock reaches every tree, and the trees meet on paths that only cross clock domains
# in function. The scan trunk's branches are therefore delayed until the partitions' flops and each of
# the top's trees see the scan clock at the same mean latency, that of the latest at FF. Levelled at SS
# alone, the partitions' flops came about 60 ps after the core tree's at FF, and the line inputs into
# them missed hold (top-signoff-4). Each branch gets delay cells of several sizes and thresholds, a finer
# step than one balance buffer, and the error is the worse of the two corners. Levelled mainly at FF,
# the top's trees ended 22 to 40 ps after the partitions at SS, and the shift hold repair put 801 hold
# cells on the line inputs (clock-drive-2).
unset_case_analysis [get_ports test_mode]
set scan_branches [dict get $trunks ck_scan]
set scan_sinks [dict create]
foreach {select root} [list u_lane_clk_mux lane_clock u_core_clk_sel core_clock u_ring_clk_sel ring_clock] {
  dict set scan_sinks $select [lmap iterm [tree_sinks [$block findNet $root]] {iterm_pin $iterm}]
}
proc scan_branch_mean {branch corner} {
  global scan_sinks
  if {$branch eq "partitions"} {
    set means [lmap k {0 1 2 3} {
      set pin [sta::find_pin u_lane$k/ck_scan]
      expr {[clock_latency_ps $pin CK_SCAN $corner] + [lindex [read_lane_latency $corner CK_SCAN $pin] 1]}
    }]
    return [expr {[tcl::mathop::+ {*}$means] / 4.0}]
  }
  lindex [latency_spread [dict get $scan_sinks $branch] CK_SCAN $corner] 1
}
proc scan_branch_error {branch targets} {
  tcl::mathfunc::max {*}[lmap corner {fast slow} {expr {abs([scan_branch_mean $branch $corner] - [dict get $targets $corner])}}]
}
# The targets are those of the latest branch at FF, fixed before the first cell: chased from round to
# round, they rose with each overshoot.
set means [dict map {branch buffer} $scan_branches {scan_branch_mean $branch fast}]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
set targets [dict create fast [dict get $means $latest] slow [scan_branch_mean $latest slow]]
set added 0
dict for {branch buffer} $scan_branches {
  if {$branch eq $latest} continue
  set input [$buffer findITerm A]
  lassign [level_with_delay_cells $input [iterm_centre $input] scan_level_${branch}_ $level_cells \
    [list scan_branch_error $branch $targets] 12] count error
  incr added $count
}
estimate_parasitics -placement
stage_log [format "shift mode: %d delay cells on the scan trunk, targets %.1f ps at FF and %.1f ps at SS (%s)" \
  $added [dict get $targets fast] [dict get $targets slow] $latest]
foreach corner {fast slow} {
  stage_log "shift mode: mean latencies at $corner [dict map {branch buffer} $scan_branches {format %.1f [scan_branch_mean $branch $corner]}]"
}

# RING INPUTS IN SHIFT
# In shift the ring inputs are timed against the scan clock's mean arrival, which the core tree sets,
# and they feed the ring node's registers on the ring tree, the latest of the trees at FF. The repair in
# shift after the tree left them 20 ps of hold, and the routed layout read -6.9 ps (top-signoff-2): the
# ring tree's arrival grew by more than the data path's. So each ring input gets one hold cell (30 ps at
# FF) ahead of its loads, before that repair; the ring inputs have half the ring period to spare in setup.
set ring_hold_count 0
foreach port [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat "ring_in_data\[" $bit "\]"}] ring_in_sop] {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} { error "ring input $port drives no cell" }
  insert_buffer -buffer_cell $hold_cell -net [$net getName] -location [iterm_centre [lindex $loads 0]] \
    -buffer_name ring_hold_buffer$ring_hold_count -net_name ring_hold$ring_hold_count
  incr ring_hold_count
}
estimate_parasitics -placement
stage_log "ring inputs: $ring_hold_count hold cells"
