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

# shift-mode constraints for hold
# the gates' test enable is released with scan_en, because OpenSTA passes no
# clock edge through a gate that is held open and would leave its registers
# untimed; hold does not depend on the period, so this covers the shift paths
proc read_shift_constraints {} {
  read_sdc constraints/cdeq_slice_shift.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}
proc read_func_constraints {} {
  read_sdc constraints/cdeq_slice_func.sdc
  unset_case_analysis [get_ports scan_en]
}

# repair round
# the round repairs slew with a margin, setup at the slow corner and hold at
# the fast one in the mission mode, then hold in the shift mode, and checks
# the mission mode again; new and resized cells are legalized around locked
# neighbours and only the nets whose pins changed are routed again
# FLOW_ECO_REPAIR=0 leaves the routed database as it is
read_shift_constraints
set hold_shift_before [sta::worst_slack -min -corner fast]
read_func_constraints
set repaired 0
set eco_repair [expr {![info exists ::env(FLOW_ECO_REPAIR)] || $::env(FLOW_ECO_REPAIR)}]
if {$eco_repair} {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  repair_setup_and_hold $eco_setup_margin $eco_hold_margin
  read_shift_constraints
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose
  read_func_constraints
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose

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
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_masters
  global_connect
  set after [net_pins]
  set changed {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set repaired [llength $changed]
  global_route -end_incremental

  # a detailed route on a routed database can stop on a pin without an
  # access point (DRT-1231) on a net that the repair did not touch; that
  # net's wires go too, and the route starts again; the error's message
  # holds only the code, so the pins are read from the session's log
  set attempts 0
  while {[catch {detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} message]} {
    incr attempts
    set log [open $out/logs/eco.log]
    set pins [dict create]
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      dict set pins $pin 1
    }
    close $log
    if {[dict size $pins] == 0 || $attempts > 8} {
      error "eco route: $message"
    }
    foreach pin [dict keys $pins] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco route: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco route: [$net getName] rerouted for $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# the database is written ahead of extraction, which drops the router's patches
write_db $out/eco.odb
if {$repaired > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco.spef
  read_spef $out/eco.spef
} else {
  file copy -force $out/routed.spef $out/eco.spef
}
report_timing_summary $out/eco.rpt
read_shift_constraints
set hold_shift_after [sta::worst_slack -min -corner fast]
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 > $out/eco_shift.rpt
read_func_constraints

set summary [open $out/eco.txt w]
puts $summary "setup_wns_before_ps [format %.1f $setup_before]"
puts $summary "hold_wns_before_ps [format %.1f $hold_before]"
puts $summary "hold_wns_slow_before_ps [format %.1f $hold_slow_before]"
puts $summary "hold_wns_shift_before_ps [format %.1f $hold_shift_before]"
puts $summary "hold_wns_shift_ps [format %.1f $hold_shift_after]"
puts $summary "nets_rerouted $repaired"
write_summary $summary
close $summary
