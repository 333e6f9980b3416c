source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_libraries {slow typical}
read_db $build/$stage.odb
set_parasitic_estimates
set ::clock_tree_built 1
read_spef -corner slow $::env(SPEF)
read_spef -corner typical $::env(SPEF)
read_mode $main_mode "extracted parasitics"

# CELLS
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "POWER %s %s cells %d slvt %d share %.1f" $level $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]

# POWER
# Default activity on the main mode's clocks. The standard cells' leakage is the total less the macros'.
foreach corner {typical slow} {
  tee -quiet -variable report [list report_power -corner $corner -digits 8]
  set groups {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $leakage $total]
    }
  }
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    error "report_power at $corner gave no Total or Macro line"
  }
  lassign [dict get $groups Total] leakage total
  lassign [dict get $groups Macro] macro_leakage macro_total
  puts [format "POWER %s %s %s cell_leakage_uw %.1f macro_leakage_uw %.1f total_mw %.3f" $level $stage $corner \
    [expr {($leakage - $macro_leakage) * 1e6}] [expr {$macro_leakage * 1e6}] [expr {$total * 1e3}]]
}
