# Transition at each clock port of a level and at the port's loads, on the final layout with its
# extracted parasitics at one corner, under the FUNC800 constraints (the clock pins' driving cell).
# A measurement for the integration notes, not a check. Prints one line a pin:
#   corner pin rise_ps fall_ps
source flow/common.tcl
set corner $::env(CORNER)
read_physical
read_libraries [list $corner]
read_db $build/6_final.odb
read_spef -corner $corner $build/handoff/${design}_$corner.spef
set ::clock_tree_built 1
read_mode FUNC800 "the hand-off SPEF"
set ports [expr {$level eq "frm_top" ? {ck_lf ck_ls ck_core ck_ring ck_scan} : {ck_lf ck_ls ck_ring ck_scan}}]
foreach name $ports {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name in $design"
  }
  puts [format "SLEW %s %s %.1f %.1f" $corner $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "port $name drives no pin"
  }
  foreach pin $loads {
    puts [format "SLEW %s %s %.1f %.1f" $corner [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
}
