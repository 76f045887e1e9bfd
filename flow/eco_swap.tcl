source flow/common.tcl

# threshold-voltage swaps on the routed database
# The ECO stage runs this twice: on the repaired database with the routed
# extraction ahead of its reroute, and then on the rerouted database with
# its own extraction (FLOW_SWAP_SPEF), since the reroute's new wires can
# take a path that the repair had closed back under zero (release-1.2:
# -1.2 ps at SS on one endpoint).
# the flavours of a cell share its footprint, pins and metal, and differ only
# in their implant layers, so a swap needs no new placement or routing; the
# drivers of slow nets and the cells of failing setup paths at SS take a
# faster flavour. The session times the database first and then swaps, since
# timing queries after some 650 swaps stopped the timer on a corrupt graph.
# Hold is not mended here: a step that gave cells of failing hold paths a
# slower flavour stopped the timer in its path queries at FF (close-2).
read_db $out/$::env(FLOW_SWAP_IN)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/modes.tcl
read_func_constraints
if {[info exists ::env(FLOW_SWAP_SPEF)]} {
  set swap_spef $::env(FLOW_SWAP_SPEF)
} else {
  set swap_spef routed.spef
}
if {[info exists ::env(FLOW_SWAP_REPORT)]} {
  set swap_report $::env(FLOW_SWAP_REPORT)
} else {
  set swap_report eco_swaps.txt
}
read_spef $out/$swap_spef

set vt_order {R L SL}
set swap_slew_limit_ps 310
set swap_setup_margin_ps 3
set swaps {}
set swapped [dict create]

proc swap_twin {inst step} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return NULL
  }
  set index [expr {[lsearch $vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $vt_order $index]]
}

# cells of the clock network keep their flavour
proc swappable {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# inst is the timer's instance; the swap goes through the timer
proc swap_cell {inst step reason} {
  global swaps swapped
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} {
    return 0
  }
  set twin [swap_twin $db_inst $step]
  if {$twin eq "NULL" || ![swappable $db_inst]} {
    return 0
  }
  set old [[$db_inst getMaster] getName]
  if {![replace_cell $inst [$twin getName]]} {
    error "vt swap: [get_full_name $inst] could not take [$twin getName]"
  }
  lappend swaps [list [get_full_name $inst] $old [$twin getName] $reason]
  dict set swapped [get_full_name $inst] $inst
  return 1
}

# drivers of nets over the slew limit, with a margin
proc swap_slew {} {
  set_max_transition $::swap_slew_limit_ps [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set count 0
  set done {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "vt swap: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::Pin_instance $driver]
      if {[get_full_name $inst] ni $done} {
        lappend done [get_full_name $inst]
        incr count [swap_cell $inst 1 slew]
      }
    }
  }
  return $count
}

proc path_insts {path_end} {
  set insts {}
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set inst [sta::Pin_instance $pin]
    if {[get_full_name $inst] ni $names} {
      lappend names [get_full_name $inst]
      lappend insts $inst
    }
  }
  return $insts
}

# every cell of a failing setup path one flavour faster
proc swap_setup {} {
  set count 0
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $::swap_setup_margin_ps]
  # a swap rebuilds the timing graph under the paths, so the cells are
  # collected before the first swap
  set insts {}
  foreach path_end $paths {
    lappend insts {*}[path_insts $path_end]
  }
  set done {}
  foreach inst $insts {
    if {[get_full_name $inst] ni $done} {
      lappend done [get_full_name $inst]
      incr count [swap_cell $inst 1 setup]
    }
  }
  return $count
}

# a faster cell also shortens the hold paths through it: a cell swapped
# here that lies on a hold path under zero at FF, in either mode, takes its
# old flavour back
proc hold_guard {} {
  global swapped
  set count 0
  foreach mode {func shift} {
    read_${mode}_constraints
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max 0]
    set insts {}
    foreach path_end $paths {
      lappend insts {*}[path_insts $path_end]
    }
    foreach inst $insts {
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        dict unset swapped $name
        incr count [swap_cell $inst -1 hold]
        dict unset swapped $name
      }
    }
  }
  read_func_constraints
  return $count
}

# swaps
set slew_swaps [swap_slew]
read_func_constraints
set setup_swaps [swap_setup]
set hold_undone [hold_guard]
puts "vt swap: $slew_swaps for slew, $setup_swaps for setup, $hold_undone taken back for hold"

write_db $out/$::env(FLOW_SWAP_OUT)
set report [open $out/$swap_report a]
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report
