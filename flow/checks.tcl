source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set failures {}
load_stage $stage

proc fail {text} {
  global failures
  lappend failures $text
  puts "FLOW CHECK FAIL: $text"
}

# CONSTRAINTS
# Every object that the SDC names must exist: OpenSTA only warns about a name that matches nothing.
tee -variable sdc_log [list read_mode $mode "ideal clocks"]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning.*(not found|no valid|matches nothing|ignored|unknown)} $line]} {
    fail "$mode: $line"
  }
}

# OpenSTA passes no clock edge through an integrated clock gate whose test enable is held at 1, so in
# shift mode the flops behind the ring's clock gates read as unconstrained there. Sign-off times them;
# this check counts them apart and fails on any other unconstrained endpoint.
proc behind_held_gate {inst} {
  global mode
  if {$mode ne "SCAN_SHIFT"} {
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# An endpoint on such a flop, or a scan input that such a flop launches through buffers.
proc gated_path {iterm} {
  if {[behind_held_gate [$iterm getInst]]} {
    return 1
  }
  if {[[$iterm getMTerm] getName] ne "SI"} {
    return 0
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [behind_held_gate $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set kind ""
set unstitched 0
set gated 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    if {![string match "unconstrained endpoint*" $kind]} {
      fail "$mode: $count $kind"
    }
  } elseif {[string match "unconstrained endpoint*" $kind] && [set name [string trim $line]] ne ""} {
    # An endpoint that only a set_max_delay times is listed too; it counts as constrained.
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set slack [get_property $pin slack_max]
    set net [get_nets -quiet -of_objects $pin]
    if {[string match */SI $name] && ($net eq "" || $net eq "NULL")} {
      # The scan chains are stitched after global placement; an open SI is not yet a fault.
      incr unstitched
    } elseif {[llength $pin] && [get_property $pin is_port] ne "1" && [gated_path [sta::sta_to_db_pin $pin]]} {
      incr gated
    } elseif {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      fail "$mode: unconstrained endpoint $name"
    }
  } elseif {$kind ne "" && [set name [string trim $line]] ne ""} {
    puts "  $name"
  }
}
if {$gated} {
  puts "FLOW CHECK NOTE: $gated endpoints behind clock gates held open by scan_en are left to sign-off"
}
if {$unstitched} {
  puts "FLOW CHECK NOTE: $unstitched scan inputs are not stitched yet"
}

# MACROS
# Each block instance is placed inside the core on the manufacturing grid, overlaps no other
# and stands in an orientation that its LEF allows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed [list R0]
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    fail "macro $name stands in $orient, which its LEF does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    if {[[$first getBBox] overlaps [$second getBBox]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on a supply net, and each supply net reaches its grid and pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before legalization no cell sits on its rails, so only the grid itself is traced.
set grid_args [expr {$stage eq "3_1_global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} result] || !$result} {
    fail "supply net $net is not connected throughout ($result)"
  }
}

if {[llength $failures]} {
  puts "FLOW CHECK: [llength $failures] failures in $level $stage $mode"
  exit 1
}
puts "FLOW CHECK PASS: $level $stage $mode"
