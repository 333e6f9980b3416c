source flow/clocks.tcl

# CLOCK TREE
# One tree below each select: ck_lane from the lane clock mux, the ring clock and the ring domain's
# clock gates. The mux's own nets get no tree, because buffers there would delay its enable flops
# against the gates that they switch.
set clock_nets [lmap net [clock_tree_nets {u_lane_clk_mux ck_lane u_ring_clk_sel ring_clk}] {$net getName}]

# LVT buffers, wires estimated on M5, where the clock is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# The tree builder leaves the mux's output NAND at the root buffer until the cells are legalized, so
# they are legalized before the buffer below is placed beside it.
detailed_placement

# MUX OUTPUT DRIVER
# The tree builder puts the root buffer at the sinks' centre, about 60 um from the mux, and u_out_nand
# drove that wire with its rise 23 ps slower than its fall at SS, which cut the high phase at the mux
# output. A buffer beside the mux drives the wire instead. Its input is like the NAND2 input that
# u_tm_nand drives (0.98 fF against the NAND2x1's), so the rise and fall delays of the two last NANDs
# cancel.
set mux_output_buffer BUFx4f_ASAP7_75t_L
set block [ord::get_db_block]
set output [[$block findInst "u_lane_clk_mux\\/u_out_nand"] findITerm Y]
insert_buffer -buffer_cell $mux_output_buffer -net [[$output getNet] getName] -location [iterm_centre $output] \
  -buffer_name ck_lane_select_buffer -net_name ck_lane_select

# LINE CAPTURE LEAVES
# The top times the line inputs from a register's clock pin, and no pessimism is removed between that
# pin and the capture flops, so the derates on the whole lane clock take 50 to 56 ps of hold at FF from
# these paths. Hold cells paid for it at both levels (five to seven on each line input in release 1.1),
# each at about 2.1 times its FF delay in SS setup. An earlier capture clock costs about 1.8 times where
# it saves buffer stages rather than wire, so the capture flops get leaf buffers of their own at the west
# edge, one level up the tree. A branch from the root with its own wire to the edge gained 30 ps at SS
# and 2 ps at FF. The line flops are kept within 65 ps of the latest flop at SS, short of the 80 ps skew
# limit within a partition, since routing moves the tree.
set line_skew_limit 65.0
set line_leaf_size 24
set line_leaf_buffer BUFx8_ASAP7_75t_L

# Line flops: the flops whose data pin a line port reaches through buffers alone.
proc line_port_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend flops {*}[line_port_flops [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}
set line_clock_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^line_(data\[\d+\]|valid|fs)$} [$bterm getName]]} continue
  foreach flop [line_port_flops [$bterm getNet]] {
    lappend line_clock_pins [$flop findITerm CLK]
  }
}
if {[llength $line_clock_pins] != 258} {
  error "line ports reach [llength $line_clock_pins] capture flops, not 258"
}

set select_buffer [[lindex [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set lane_root [[$select_buffer findITerm Y] getNet]
set other_sinks [lmap iterm [tree_sinks $lane_root] {expr {$iterm in $line_clock_pins ? [continue] : [iterm_pin $iterm]}}]

# The net one buffer above a flop's leaf buffer.
proc upper_net {iterm} {
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  [[$parent getInst] findITerm A] getNet
}

set line_pins [lsort -real -index 1 [lmap iterm $line_clock_pins {list $iterm [lindex [iterm_centre $iterm] 1]}]]
set old_leaves {}
set groups [expr {int(ceil([llength $line_pins] / double($line_leaf_size)))}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $line_pins [expr {$group * [llength $line_pins] / $groups}] [expr {($group + 1) * [llength $line_pins] / $groups - 1}]]
  set source [upper_net [lindex $members [expr {[llength $members] / 2}] 0]]
  set xs [lmap pair $members {lindex [iterm_centre [lindex $pair 0]] 0}]
  set ys [lmap pair $members {lindex $pair 1}]
  set leaf_net [odb::dbNet_create $block line_clock_leaf$group]
  new_clock_buffer line_clock_leaf${group}_buffer $line_leaf_buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $source $leaf_net
  foreach pair $members {
    dict set old_leaves [[[lindex $pair 0] getNet] getName] 1
    [lindex $pair 0] disconnect
    [lindex $pair 0] connect $leaf_net
  }
}

# Leaf buffers left without loads are removed.
set removed 0
foreach name [dict keys $old_leaves] {
  set net [$block findNet $name]
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  incr removed
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set line_sinks [lmap pair $line_pins {iterm_pin [lindex $pair 0]}]
lassign [latency_spread $line_sinks CK_LF slow] line_low line_mean line_high
lassign [latency_spread $other_sinks CK_LF slow] other_low other_mean other_high
stage_log [format "line capture leaves: %d flops on %d leaves, %d old leaves removed, %.1f to %.1f ps at SS against the other flops' %.1f to %.1f ps" \
  [llength $line_sinks] $groups $removed $line_low $line_high $other_low $other_high]
if {$other_high - $line_low > $line_skew_limit} {
  error [format "line capture leaves %.1f ps before the latest flop at SS, limit %.1f ps" [expr {$other_high - $line_low}] $line_skew_limit]
}
foreach corner {slow fast} {
  lassign [latency_spread $line_sinks CK_LF $corner] line_low line_mean line_high
  lassign [latency_spread $other_sinks CK_LF $corner] other_low other_mean other_high
  stage_log [format "line capture leaves at %s: line flops mean %.1f ps, other flops mean %.1f ps, %.1f ps earlier" \
    $corner $line_mean $other_mean [expr {$other_mean - $line_mean}]]
}
