source flow/common.tcl

read_db $out/routed.odb
source flow/corners.tcl
source flow/repair.tcl
source flow/cells.tcl
set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
source flow/reports.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the routed stage's extraction
read_spef $out/routed.spef
report_timing_summary $out/eco_before.rpt
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
set hold_slow_before [sta::worst_slack -min -corner slow]

# pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# repair round
# with FLOW_ECO_REPAIR=1 the round runs when the routed design misses setup
# or hold; new and resized cells are legalized around locked neighbours and
# only the nets whose pins changed are routed again
set repaired 0
set eco_repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)}]
if {$eco_repair && ($setup_before < 0 || $hold_before < 0 || $hold_slow_before < 0)} {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_setup_and_hold 0 0

  # unchanged cells stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_masters
  global_connect
  set after [net_pins]
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr repaired
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}

# the database is written ahead of extraction, which drops the router's patches
write_db $out/eco.odb
if {$repaired > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco.spef
  read_spef $out/eco.spef
}
report_timing_summary $out/eco.rpt

set summary [open $out/eco.txt w]
puts $summary "setup_wns_before_ps [format %.1f $setup_before]"
puts $summary "hold_wns_before_ps [format %.1f $hold_before]"
puts $summary "hold_wns_slow_before_ps [format %.1f $hold_slow_before]"
puts $summary "nets_rerouted $repaired"
write_summary $summary
close $summary
