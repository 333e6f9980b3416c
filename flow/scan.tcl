# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with SE on scan_en.
# This is done in odb because scan_replace crashes on this platform. SI stays open until
# the chains are stitched by location after global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  stage_log "swapped $swapped flops for scan flops"
  return $swapped
}

# SCAN CHAINS
# Chains are stitched by location after global placement. A chain never leaves its clock tree, so no
# lockup latch is needed: the level's setup gives each chain the select or mux whose tree it runs on.
# A tree's flops are cut into bands beside each other as seen from the scan ports, and each band is
# walked away from the ports in strips on one half and back on the other, so both ends of a chain lie
# near its ports.

# The instance that a clock pin's tree starts from, past buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[string map {\\ {}} [$inst getName]][expr {$inverted ? " inverted" : ""}]"
    }
  }
  return NULL
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops {inst x y} in strips along the walk axis (1: x, 2: y), taken away from the port or back to it,
# each strip crossed in the opposite direction to the one before.
proc serpentine {flops walk port_walk strip away} {
  set cross [expr {3 - $walk}]
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(abs([lindex $flop $walk] - $port_walk) / $strip)}] $flop
  }
  set numbers [lsort -integer [dict keys $strips]]
  if {!$away} {
    set numbers [lreverse $numbers]
  }
  set order {}
  set turn 0
  foreach number $numbers {
    set members [lsort -integer -index $cross [dict get $strips $number]]
    if {$turn % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    incr turn
  }
  return $order
}

# A synchronizer's first stage may not end a chain: the scan output would then be a second reader of
# a metastable flop. Such a flop changes place with the last flop before it that is not one.
proc end_off_synchronizer {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $order $index 0]]} break
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$index == $last} {
    return $order
  }
  set flop [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $flop]
}

# Every synchronizer (frm_sync2, frm_rst_sync) names its first stage meta.
proc synchronizer_first_stage {inst} {
  regexp {/meta(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]
}

proc connect_chain {bit order} {
  global port_buffer
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $port_buffer]

  # Scan input: a port buffer beside the pin, legalized with the rest later
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_in\[$bit\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$bit"]
  set link [odb::dbNet_create $block "scan_in_buffered$bit"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $link
  lassign [port_centre "scan_in\[$bit\]"] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Flops, each SI on the QN of the one before
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $link
    }
  }

  # Scan output: the port's buffer takes the last QN in place of the tie cell from synthesis
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$bit\] is not driven by a buffer"
  }
  set out_buffer [$driver getInst]
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $link
  $out_buffer swapMaster $buffer_master
  if {$tie_net ne "NULL"} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# The port that a net reaches through buffers, towards its driver (in) or its load (out).
proc port_through_buffers {net direction} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {$direction eq "out" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc stitch_scan_chains {chain_trees strip_um chain_file} {
  global level
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_um]

  # Flops by clock tree, named by the select or mux that the tree starts from
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set root [clock_root [$inst findITerm CLK]]
    dict lappend trees [lindex [split $root /] 0] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chain_bits [dict create]
  dict for {bit select} $chain_trees {
    dict lappend chain_bits $select $bit
  }
  foreach select [dict keys $trees] {
    if {![dict exists $chain_bits $select]} {
      error "[llength [dict get $trees $select]] scan flops on the tree of $select, which no chain is given"
    }
  }

  # Bands, strips and connections
  set die [$block getDieArea]
  set file [open $chain_file w]
  puts $file "# Generated by flow/scan.tcl (stitch_scan_chains) at global placement of $level."
  puts $file "# Each chain lists its scan flops from scan_in to scan_out, one instance a line. The flops"
  puts $file "# (SDFH) have only QN, which drives the next SI, so the data inverts at every stage."

  # Partition chains, which pass through the partitions' own ports
  set passing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
      set input [port_through_buffers [$iterm getNet] in]
      set output [port_through_buffers [[$inst findITerm "scan_out\[$bit\]"] getNet] out]
      if {![regexp {^scan_in\[(\d+)\]$} $input -> top_bit] || $output ne "scan_out\[$top_bit\]"} {
        error "[$inst getName] chain $bit runs from '$input' to '$output'"
      }
      lappend passing [list chain $top_bit $input $output partition [$inst getName] chain $bit]
    }
  }
  foreach line [lsort -integer -index 1 $passing] {
    puts $file [join $line]
  }
  dict for {root bits} $chain_bits {
    if {![dict exists $trees $root]} {
      error "chains $bits are given to $root, which clocks no scan flop"
    }
    lassign [port_centre "scan_in\[[lindex $bits 0]\]"] port_x port_y
    set edges [list [expr {$port_x - [$die xMin]}] [expr {[$die xMax] - $port_x}] \
      [expr {$port_y - [$die yMin]}] [expr {[$die yMax] - $port_y}]]
    set walk [expr {[lsearch $edges [tcl::mathfunc::min {*}$edges]] < 2 ? 1 : 2}]
    set cross [expr {3 - $walk}]
    set port_walk [expr {$walk == 1 ? $port_x : $port_y}]
    set bits [lmap pair [lsort -integer -index 1 [lmap bit $bits {
      list $bit [lindex [port_centre "scan_in\[$bit\]"] [expr {$cross - 1}]]
    }]] {lindex $pair 0}]

    set flops [lsort -integer -index $cross [dict get $trees $root]]
    set count [llength $flops]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
      set half [expr {[llength $band] / 2}]
      set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $walk $port_walk $strip 1] \
        [serpentine [lrange $band $half end] $walk $port_walk $strip 0]]
      set order [end_off_synchronizer $order]
      set bit [lindex $bits $chain]
      connect_chain $bit $order
      puts $file "chain $bit scan_in\[$bit\] scan_out\[$bit\] tree $root flops [llength $order]"
      foreach flop $order {
        puts $file [string map {\\ {}} [[lindex $flop 0] getName]]
      }
      stage_log "chain $bit: [llength $order] flops on the tree of $root"
    }
  }
  close $file
}
