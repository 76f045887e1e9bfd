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
source flow/route_layers.tcl
global_route_layers

# the routed stage's extraction
read_spef $out/routed.spef
report_timing_summary $out/eco_before.rpt
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
set hold_slow_before [sta::worst_slack -min -corner slow]

# pins over the Liberty's slew limit (0.32 ns, sign-off's) at either corner
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}

# pins of every signal and clock net, to find the nets that the round touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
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

source flow/modes.tcl

# repair round
# the routed wires of some long nets run well beyond what global routing
# estimated, and their extracted slew broke the limit of 0.32 ns at SS on
# 16 pins in the crossbar beside the banks (release-1.0: 0.4055 ns at worst,
# behind x1 flops and x2 buffers driving 23 to 44 fF). The round repairs
# slew and capacitance on the routed stage's extraction with a margin, so
# that the buffers land where the routed wires are long, then repairs setup
# at the slow corner and hold at the fast one, in the mission mode and the
# shift mode, only where the routed slack is negative. New and resized cells
# are legalized around locked neighbours, and the nets whose pins changed
# lose their wires and get new guides; eco_route.tcl routes them in a
# session of its own, which holds the router's memory without the timer's
# (in one session a wider round reached 48.9 GB on a 47 GB machine,
# flow-close). On release-1.0's routed database and sign-off's extraction
# the repair took 17 buffers on 24 nets and resized 3 cells (probe
# eco-slew-probe).
# FLOW_ECO_BALANCE=1 adds one round of clock balancing on the extracted
# arrivals ahead of the repair; its reroute did not converge in flow-close
# (843 spacing markers on M1 and 1,445 on M2 after the second pass, while
# the tree's nets carried their non-default rule), and the clock meets its
# skew without it, so it is off. FLOW_ECO_REPAIR=0 passes the routed
# database on unchanged.
read_shift_constraints
set hold_shift_before [sta::worst_slack -min -corner fast]
read_func_constraints
set repaired 0
set balance_count 0
set span_buffers 0
set slew_before [llength [slew_violators]]
set slew_after $slew_before
set eco_repair [expr {![info exists ::env(FLOW_ECO_REPAIR)] || $::env(FLOW_ECO_REPAIR)}]
set eco_balance [expr {[info exists ::env(FLOW_ECO_BALANCE)] && $::env(FLOW_ECO_BALANCE)}]
if {$eco_repair} {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # fill goes back after routing, as in the routed stage: fill placed ahead
  # of the reroute left 2,366 spacing markers on M1 and M2 that did not fall
  # and pins without access points (flow-close)
  remove_fillers
  global_route -start_incremental

  # a functional patch on a database synthesized before an RTL change
  if {[info exists ::env(FLOW_ECO_PATCH)] && $::env(FLOW_ECO_PATCH) ne ""} {
    source $::env(FLOW_ECO_PATCH)
  }

  if {$eco_balance} {
    # the tree was balanced on wires estimated from placement to 70 ps at
    # the slow corner; extracted, clk spread over 107.8 ps there (235.5 to
    # 343.3, flow-close)
    set balance_rounds 0
    set balance_prefix skew_eco
    source flow/clock_balance.tcl
  }

  # loads over the limit less the margin, before the repair
  set slew_limit_ps 320.0
  set_max_transition [expr {$slew_limit_ps * 0.85}] [current_design]
  set margin_loads {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin direction] eq "input"} {
      lappend margin_loads $name
    }
  }
  set_max_transition $slew_limit_ps [current_design]

  repair_design -slew_margin 15 -cap_margin 10

  # long spans left by the repair
  # repair_design buffers on estimated wires and can leave its buffer at the
  # driver's end of a long routed wire (eco-1: u_bank_xbar/_12851_/A at
  # 0.330 ns behind a BUFx2 152 um away), so a load that was over the margin
  # and still lies far from its driver gets a buffer halfway
  set span_limit_um 60.0
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set spans [dict create]
  foreach name $margin_loads {
    set pin [sta::find_pin $name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver_box NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [$iterm getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_box [$bterm getBBox]
      }
    }
    if {$driver_box eq "NULL"} {
      error "eco: no driver on [$net getName]"
    }
    set load_box [[sta::sta_to_db_pin $pin] getBBox]
    set span [expr {(abs([$driver_box xCenter] - [$load_box xCenter])
                     + abs([$driver_box yCenter] - [$load_box yCenter])) / $dbu}]
    if {$span > $span_limit_um} {
      dict lappend spans [$net getName] [list $name [$driver_box xCenter] [$driver_box yCenter] [$load_box xCenter] [$load_box yCenter]]
    }
  }
  set span_buffers 0
  dict for {net_name loads} $spans {
    set pins {}
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign $load name driver_x driver_y x y
      lappend pins $name
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set location [list [expr {($driver_x + $load_x) / 2 / $dbu}] [expr {($driver_y + $load_y) / 2 / $dbu}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -load_pins $pins -location $location \
      -buffer_name span_buffer -net_name span_net
    incr span_buffers
  }
  set slew_after [llength [slew_violators]]
  if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 20 -verbose
  }
  if {[sta::worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose
  }
  read_shift_constraints
  if {[sta::worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose
    read_func_constraints
    if {[sta::worst_slack -min -corner fast] < 0} {
      repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose
    }
  }
  read_func_constraints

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
  report_timing_summary $out/eco_repaired.rpt
}

write_db $out/eco_repaired.odb
set summary [open $out/eco_repaired.txt w]
puts $summary "setup_wns_before_ps [format %.1f $setup_before]"
puts $summary "hold_wns_before_ps [format %.1f $hold_before]"
puts $summary "hold_wns_slow_before_ps [format %.1f $hold_slow_before]"
puts $summary "hold_wns_shift_before_ps [format %.1f $hold_shift_before]"
puts $summary "clock_balance_buffers $balance_count"
puts $summary "slew_violators_before $slew_before"
puts $summary "slew_violators_after_repair $slew_after"
puts $summary "span_buffers $span_buffers"
puts $summary "nets_rerouted $repaired"
close $summary
