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
detailed_placement

# lvt tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# leaves of the ungated register tree
# a leaf is a tree buffer on the clk path with no clock gate above it that
# drives only register clock pins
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
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
    }
  }
  if {$registers && [ungated_tree_buffer $inst]} {
    set box [$inst getBBox]
    lappend leaves [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $leaves] == 0} {
  error "no ungated leaf of the clk tree was found for the macros"
}
set joined {}
foreach iterm $macro_pins {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend joined "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName] [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]"
}
estimate_parasitics -placement
detailed_placement
write_db $out/cts_tree.odb

set summary [open $out/cts_tree.txt w]
foreach line $joined {
  puts $summary "macro_clock_pin $line"
}
close $summary
