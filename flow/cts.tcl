source flow/common.tcl

read_db $out/stitched.odb
source flow/corners.tcl
source flow/repair.tcl
source flow/cells.tcl
read_sdc constraints/cdeq_slice_func.sdc
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder gives macros a tree of their own, clocked well ahead of
# the registers, so their pins leave the root for the build and join leaves
# of the register tree afterwards
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# the split gates share the test enable, which the mission constraints hold
# constant and so hide from repair
source flow/gate_split.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# slvt tree
# the tree builder adds levels until a last-level buffer drives fewer than 15
# leaves; with its own clusters, four gates or some 30 registers a leaf, that
# left 10 to 16 leaves spread over 100 to 135 um on a last-level buffer and 60
# to 93 ps of slew at TT on their inputs, so gates cluster by three and free
# registers by six, which adds a level to either tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 3 -macro_clustering_max_diameter 50 \
  -sink_clustering_size 6 -sink_clustering_max_diameter 30

# the tree builder pads each branch to the latest branch's mean arrival with
# whole delay buffers and overshot it by 35 ps on the latest pins;
# clock_balance.tcl pads the early branches of clk instead
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_*_clk [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
remove_buffers {*}$delay_buffers

# sinks on inner nets
# the tree builder can hang a register straight on an inner net of the
# tree (close-3: u_main_reset/chain[1] on the level-3 net of
# clkbuf_3_5_0_clk_regs), where it sees the slew of a net that spans the
# level's leaves, 74.6 ps at TT; each such sink moves to the nearest leaf
# that the same net feeds, so that it stays in its branch and gating;
# clock gates stay where the tree builder put them, since a gate's place
# sets the arrival of its whole gated tree (a first run moved two gates of
# u_cfg_regs onto a delay buffer's net and u_engine_gate onto another leaf)
proc clock_tree_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set others {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_tree_buffer $inst]} {
      set inner 1
      # a leaf feeds registers and no buffer
      set leaf 0
      foreach child [[[$inst findITerm Y] getNet] getITerms] {
        if {[$child isOutputSignal]} {
          continue
        }
        set child_master [[$child getInst] getMaster]
        if {[clock_tree_buffer [$child getInst]]} {
          set leaf 0
          break
        }
        if {![$child_master isBlock] && ![string match ICG* [$child_master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $inst
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend others $iterm
    }
  }
  if {!$inner || [llength $others] == 0} {
    continue
  }
  if {[llength $leaves] == 0} {
    puts "sinks on inner nets: [$net getName] feeds no leaf, [llength $others] sinks stay"
    continue
  }
  foreach iterm $others {
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    foreach leaf $leaves {
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    lappend moved_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] [$leaf_net getName]"
    puts "sinks on inner nets: [[$iterm getInst] getName] from [$net getName] to [$leaf_net getName]"
  }
}

# the free branch is early by some 140 ps and gets its delay in front of its
# top buffer, which goes beside the clock port, so that the port's weak
# driving cell drives only the wire to the root
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax])}]
set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax])}]
[$block findInst clkbuf_regs_0_clk] setLocation $x $y

# the free registers are padded before the macros join their leaves, since a
# leaf that fed a macro buffer kept its early registers from being padded
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl

# macro clock pins
# a macro clock pin loads 25 fF, so the macros of a shared leaf came 90 to
# 120 ps after its registers; each macro gets an SLVT buffer of its own beside
# its clock pins, fed from the net of the ungated register tree that brings
# its pins nearest the median register arrival at the slow corner
proc ungated_tree_buffer {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [ungated_tree_buffer $inst]} {
    set box [$inst getBBox]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]/Y]
  }
}
if {[llength $candidates] == 0} {
  error "no ungated net of the clk tree was found for the macros"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clk_register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "clk" &&
        [get_property [sta::Pin_instance $pin] ref_name] ni [list $::bank_master $::store_master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set target [clk_register_median]
puts "macro clock: median clk register arrival [format %.1f $target] ps"

# one buffer a macro, beside its clock pin edge outside the halo
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set macro_buffers {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lsearch -all -inline -regexp [lmap iterm $macro_pins {
    expr {[$iterm getInst] eq $inst ? $iterm : ""}}] {.}]
  if {[llength $pins] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$inst getBBox]
  set offset [expr {int(($macro_halo + 2.0) * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {max([$box xMin] - $offset, 0)}]
  } else {
    set bx [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $pins $x $y 0.0]
  incr index
}
if {[llength $macro_buffers] == 0} {
  error "no macro clock pin was found"
}

# pick a feed by an estimate of arrival plus a wire term, correct each
# macro's estimate by what the timer measured, three rounds, and keep for
# each macro the feed that measured nearest the median
# feeds come from within 60 um, or the nearest one if none is, since a feed
# 157 um away made up the delay with its wire and left 120 ps of slew at TT
# on the macro buffer's input; delay buffers make up the rest below
set feed_reach_um 60.0
set wire_ps_per_um 0.5
set buffer_ps 40.0
set feed_arrival [dict create]
foreach candidate $candidates {
  dict set feed_arrival [lindex $candidate 3] [get_property [get_pins [lindex $candidate 3]] arrival_max_rise]
}
proc connect_feed {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}
proc macro_latest {pins} {
  set latest 0.0
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set best_feed [dict create]
for {set round 0} {$round < 3} {incr round} {
  set updated {}
  foreach entry $macro_buffers {
    lassign $entry buffer pins x y correction
    set nearest 1e9
    foreach candidate $candidates {
      lassign $candidate net cx cy
      set nearest [expr {min($nearest, double(abs($cx - $x) + abs($cy - $y)) / $dbu)}]
    }
    set reach [expr {max($feed_reach_um, $nearest)}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net cx cy driver
      set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {[dict get $feed_arrival $driver] + $buffer_ps + $wire_ps_per_um * $distance + $correction}]
      set error [expr {abs($estimate - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_estimate [expr {$estimate - $correction}]
      }
    }
    connect_feed $buffer $best
    lappend updated [list $buffer $pins $x $y $correction $best_estimate]
  }
  estimate_parasitics -placement
  set macro_buffers {}
  foreach entry $updated {
    lassign $entry buffer pins x y correction estimate
    set latest [macro_latest $pins]
    set net [[$buffer findITerm A] getNet]
    puts "macro clock: round $round [$buffer getName] from [$net getName] [format %.1f $latest] ps"
    if {![dict exists $best_feed $buffer] || abs($latest - $target) < [lindex [dict get $best_feed $buffer] 1]} {
      dict set best_feed $buffer [list $net [expr {abs($latest - $target)}]]
    }
    lappend macro_buffers [list $buffer $pins $x $y [expr {$latest - $estimate}]]
  }
}
foreach entry $macro_buffers {
  lassign $entry buffer
  connect_feed $buffer [lindex [dict get $best_feed $buffer] 0]
}
estimate_parasitics -placement

# delay buffers in front of each macro buffer up to the median
set macro_delay_count 0
foreach entry $macro_buffers {
  lassign $entry buffer pins
  set count [expr {int(round(($target - [macro_latest $pins]) / $balance_delay_ps))}]
  set input [$buffer findITerm A]
  set box [$buffer getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set delay_buffer [odb::dbInst_create $block $balance_master clkbuf_macro_delay_$macro_delay_count]
    set delay_net [odb::dbNet_create $block clknet_macro_delay_$macro_delay_count]
    $delay_net setSigType CLOCK
    set net [$input getNet]
    $input disconnect
    [$delay_buffer findITerm A] connect $net
    [$delay_buffer findITerm Y] connect $delay_net
    $input connect $delay_net
    $delay_buffer setLocation [$box xMin] [$box yMin]
    $delay_buffer setPlacementStatus PLACED
    incr macro_delay_count
  }
}
puts "macro clock: $macro_delay_count delay buffers"
estimate_parasitics -placement

set joined {}
foreach entry $macro_buffers {
  lassign $entry buffer pins
  set latest [macro_latest $pins]
  puts "macro clock: [$buffer getName] from [[[$buffer findITerm A] getNet] getName] [format %.1f $latest] ps"
  foreach iterm $pins {
    lappend joined "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName] [format %.1f $latest]"
  }
}
puts "macro clock: target [format %.1f $target] ps"

estimate_parasitics -placement
detailed_placement
write_db $out/cts_tree.odb

set summary [open $out/cts_tree.txt w]
foreach line $joined {
  puts $summary "macro_clock_pin $line"
}
puts $summary "balance_delay_buffers $balance_count"
puts $summary "macro_delay_buffers $macro_delay_count"
foreach line $moved_sinks {
  puts $summary "sink_moved_to_leaf $line"
}
puts $summary "sinks_moved_to_leaves [llength $moved_sinks]"
close $summary
