source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_libraries {slow typical}
read_db $build/$stage.odb
set_parasitic_estimates
set ::clock_tree_built 1

# EXTRACTED PARASITICS
read_spef -corner slow $::env(SPEF)
read_spef -corner typical $::env(SPEF)
read_mode $main_mode "extracted parasitics"

# POWER
# Default activity on the main mode's clocks; the figures compare layouts, not workloads.
foreach corner {typical slow} {
  tee -quiet -variable report [list report_power -corner $corner]
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      stage_log [format "power %s %s leakage %.1f uW total %.3f mW" $stage $corner [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
    }
  }
}
