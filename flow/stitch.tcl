source flow/common.tcl

read_db $out/placed.odb

# registers that feed nothing
# hierarchical synthesis keeps the registers behind outputs that a parent
# leaves open (the sequencers' spare outputs, the twiddle valid pipeline); once
# stitched they would drive a scan input and count as state in the rtl
# comparison, so they go with the logic that feeds only them, before the
# timing setup reads the netlist
set block [ord::get_db_block]

# live cells, back from the outputs and macro inputs
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set seen [dict create]
set live [dict create]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $live [$inst getId]]} {
      continue
    }
    dict set live [$inst getId] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# each dead flop goes with the dead logic around it, taken whole so that no
# pin is left undriven; a group that holds an input port's only reader stays,
# so that the port is still read (hwdata[30:31] into the fifo)
set dead_flops {}
set removed {}
set grouped [dict create]
foreach flop [$block getInsts] {
  if {![string match SDF* [[$flop getMaster] getName]] || [dict exists $live [$flop getId]] || [dict exists $grouped [$flop getId]]} {
    continue
  }
  set group [list $flop]
  dict set grouped [$flop getId] 1
  for {set index 0} {$index < [llength $group]} {incr index} {
    foreach iterm [[lindex $group $index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others [$net getITerms]
      } else {
        set others [list [$net getFirstOutput]]
      }
      foreach other $others {
        if {$other eq "NULL" || $other eq $iterm} {
          continue
        }
        set inst [$other getInst]
        if {[dict exists $live [$inst getId]] || [dict exists $grouped [$inst getId]] || [[$inst getMaster] isBlock]} {
          continue
        }
        lappend group $inst
        dict set grouped [$inst getId] 1
      }
    }
  }

  set members [dict create]
  foreach inst $group {
    dict set members [$inst getId] 1
  }
  set reads_port 0
  foreach inst $group {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      if {[$net getITermCount] > [llength $group]} {
        continue
      }
      set outside 0
      foreach other [$net getITerms] {
        if {![dict exists $members [[$other getInst] getId]]} {
          incr outside
        }
      }
      if {$outside == 0} {
        set reads_port 1
      }
    }
  }
  if {$reads_port} {
    continue
  }
  foreach inst $group {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend dead_flops [$inst getName]
    }
  }
  lappend removed {*}$group
}

set touched {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed [llength $dead_flops] scan flops and [expr {[llength $removed] - [llength $dead_flops]}] cells of the logic around them that feed nothing"
foreach name $dead_flops {
  puts "  $name"
}

source flow/corners.tcl
read_sdc constraints/cdeq_slice_func.sdc
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock, with their synchronizer marks from scan insertion
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [odb::dbStringProperty_find $inst scan_clock]
  set first [odb::dbIntProperty_find $inst sync_first]
  if {$clock eq "NULL" || $first eq "NULL"} {
    error "scan flop [$inst getName] has no clock or synchronizer mark from scan insertion"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [$clock getValue] [list $inst $x $y [$first getValue]]
}

# order along a serpentine of horizontal stripes
# stripes of about 3 um keep each link near the nearest neighbour's length
set stripe [expr {round(3.0 * $dbu)}]
proc serpentine {entries stripe} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $stripe}] $entry
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set forward [expr {!$forward}]
  }
  return $ordered
}

# cut into chains of near equal length
set chains {}
foreach {clock count} [list clk $clk_chains hclk $hclk_chains] {
  set ordered [serpentine [dict get $flops $clock] $stripe]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $ordered $start $end]]
  }
}

# a chain must not end on a synchronizer first stage, whose output may be
# metastable at the scan-out port; the nearest plain flop moves to the end
set moved 0
set numbered {}
foreach chain $chains {
  lassign $chain clock members
  if {[lindex $members end 3]} {
    set position [expr {[llength $members] - 2}]
    while {$position >= 0 && [lindex $members $position 3]} {
      incr position -1
    }
    if {$position < 0} {
      error "a $clock chain holds only synchronizer first stages"
    }
    set plain [lindex $members $position]
    set members [lreplace $members $position $position]
    lappend members $plain
    incr moved
  }
  lappend numbered [list $clock $members]
}

# port buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_near {inst location} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# stitching
set report [open $out/scan_chains.txt w]
set wire_total 0
set index 0
foreach chain $numbered {
  lassign $chain clock members

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer [port_location $in_port]

  set length 0
  set last_x ""
  foreach member $members {
    lassign $member inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "scan_link_[$inst getId]"]
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # the synthesized netlist drives each scan-out port from a buffer on a
  # tie cell; the buffer now takes the chain's last flop
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_driver ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set tie_net [[$out_driver findITerm A] getNet]
  [$out_driver findITerm A] disconnect
  [$out_driver findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set wire_total [expr {$wire_total + $length}]
  puts $report "chain $index clock $clock length [llength $members] in scan_in\[$index\] out scan_out\[$index\] link_um [format %.0f [expr {double($length) / $dbu}]]"
  foreach member $members {
    puts $report "  [[lindex $member 0] getName]"
  }
  incr index
}
close $report

# the scan enable and the new links get buffers
# scan_en is held low by the mission constraints, which hides its fanout from
# repair, so it is released here
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/stitched.odb

set summary [open $out/stitch.txt w]
set index 0
foreach chain $numbered {
  puts $summary "chain_${index}_length [llength [lindex $chain 1]]"
  incr index
}
puts $summary "chain_ends_moved $moved"
puts $summary "dead_flops_removed [llength $dead_flops]"
puts $summary "dead_cells_removed [expr {[llength $removed] - [llength $dead_flops]}]"
puts $summary "link_total_um [format %.0f [expr {double($wire_total) / $dbu}]]"
close $summary
