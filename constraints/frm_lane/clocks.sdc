# UNCERTAINTY
# Setup takes 3% of each period, rounded up to 0.1 ps, and hold 8 ps.
foreach clock [get_clocks *] {
  set_clock_uncertainty -setup [expr {ceil(0.3 * [get_property $clock period]) / 10.0}] $clock
  set_clock_uncertainty -hold 8 $clock
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ASYNCHRONOUS CLOCKS
# The clocks come from unrelated sources. -allow_paths keeps the crossings timed, so the bound
# below still applies to every one of them.
set_clock_groups -asynchronous -allow_paths -name unrelated \
  {*}[concat {*}[lmap clock [get_clocks *] {list -group $clock}]]

# Every crossing goes through a synchronizer, or carries data held stable by a synchronized
# qualifier, so its delay is bounded by the shorter of the two periods and hold is not checked.
foreach launch [get_clocks *] {
  foreach capture [get_clocks *] {
    if {$launch eq $capture} continue
    set bound [expr {min([get_property $launch period], [get_property $capture period])}]
    set_max_delay -ignore_clock_latency $bound -from $launch -to $capture ;# synchronized crossing, bounded by the shorter period
    set_false_path -hold -from $launch -to $capture ;# unrelated clocks have no hold relation
  }
}
