source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_db $build/$stage.odb
set block [ord::get_db_block]

# CELLS AND AREA
# Fill, decap and taps are physical only and counted apart; taps count towards utilization.
set cells 0
set physical 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "%s %s: %d cells (%.0f um2), %d fill, decap and tap cells, %.0f um2 of macros" \
  $level $stage $cells $cell_area $physical $macro_area]
puts [format "core %.1f x %.1f um (%.0f um2), utilization %.1f%% (cells, taps and macros over the core)" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
