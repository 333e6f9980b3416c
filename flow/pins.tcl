# Ports of a bus in bit order, lowest bit first.
proc bus_ports {name} {
  set ports [get_ports -quiet "${name}\[*\]"]
  if {![llength $ports]} {
    set ports [get_ports -quiet $name]
  }
  set bits {}
  foreach port $ports {
    set full [get_full_name $port]
    regexp {\[(\d+)\]$} $full -> bit
    lappend bits [list [expr {[info exists bit] ? $bit : 0}] $full]
    unset -nocomplain bit
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Bits low..high of a bus, in order.
proc bus_slice {name low high} {
  lmap full [bus_ports $name] {
    regexp {\[(\d+)\]$} $full -> bit
    if {$bit < $low || $bit > $high} continue
    set full
  }
}

# Places names along a west or east edge, south to north, from y_start at a fixed pitch on layer's tracks.
proc place_edge_column {names side layer y_start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {$side eq "west" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
  return $y
}

# Places names along a north or south edge, west to east, from x_start at a fixed pitch.
proc place_edge_row {names side layer x_start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$side eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Keeps an instance's cells together in a region of width x height um centred at x y, so that the
# nets between them stay short. Other cells may share the region.
proc cluster_instance {name x y width height} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$x - $width / 2.0}]] [ord::microns_to_dbu [expr {$y - $height / 2.0}]] \
    [ord::microns_to_dbu [expr {$x + $width / 2.0}]] [ord::microns_to_dbu [expr {$y + $height / 2.0}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$name/*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no cells of $name to cluster"
  }
}
