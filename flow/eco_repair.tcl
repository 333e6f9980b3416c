# REPAIR WITH INCREMENTAL ROUTING
# Resized and new cells need routing again. Only the nets whose pins changed or moved lose their wires.
# The detailed router keeps every other wire unless a new one needs its track, which moved 18 neighbours
# in the first full run. The edits come from the timing read above, with the routing stage's margins,
# so a miss of any class that is left here can still be repaired. The caller sets the edits and the
# extracted parasitics that they are judged on.
set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] \
    [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  dict set net_pins [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Nets that the repair changes are estimated from placement; every other net keeps its extracted
# parasitics. Without an estimate the resizer falls back on wire load models (EST-0027). Repeaters by
# wire length alone are left out here: the extracted slew and load already show what a long wire
# costs, and in a first run they took 20 ps of setup from scan_out[2].
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
eval $eco_edits

# Unchanged cells are locked for legalization, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $footprints $name] || [dict get $footprints $name] ne $footprint} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set pins [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
stage_log "ECO: [dict size $changed] cells new or resized, $rerouted routed nets to route again"
global_route -end_incremental

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of a net that was not touched, when moved cells take away
# its access. That net loses its wires as well, and the router runs again.
set route_command [list detailed_route -output_drc $build/reports/5_1_eco_drc.rpt -save_guide_updates]
while {[catch {tee -variable router_log $route_command} message]} {
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $router_log -> pin]} {
    error $message
  }
  if {[regexp {^PIN/(.*)$} $pin -> port]} {
    set net [[$block findBTerm $port] getNet]
  } else {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set net [[[$block findInst $inst_name] findITerm $term] getNet]
  }
  if {[$net getWire] eq "NULL"} {
    error "ECO: $pin has no access point with its net's wires removed"
  }
  stage_log "ECO: $pin has no access point, so [$net getName] is routed again"
  odb::dbWire_destroy [$net getWire]
}
check_antennas
report_worst_slack -max
report_worst_slack -min
