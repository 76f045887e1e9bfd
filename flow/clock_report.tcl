source flow/common.tcl

set insertion_max_ps 350
set skew_max_ps 80
set worst_count 5
set failed 0

proc fail {message} {
  global failed
  incr failed
  puts "FAIL  $message"
}

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
  puts "FAIL  clock_report: CORNER must be SS, TT or FF"
  exit 1
}
set corner $::env(CORNER)
set database $::env(FLOW_CHECK_DB)
read_db $database
set block [ord::get_db_block]

# liberty of the one corner
# the fast corner has a second, newer SIMPLE RVT file, so each group is read
# at the date the platform uses. The macros have a typical view only.
source $platform/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
set macro_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macro_masters [[$inst getMaster] getName]
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $platform/lib/NLDM/$master.lib
}

set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc

# parasitics
# a routed database is extracted; otherwise wires are estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "spef $::env(FLOW_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $out/reports
  write_spef $out/reports/clock_$corner.spef
  read_spef $out/reports/clock_$corner.spef
  set parasitics openrcx
} else {
  # clock wires as the flow estimates them, on M5 where the trunks run
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimate_placement
}

# sinks, every register clock pin and every macro clock pin
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin flop]
}
dict for {master count} $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $master" *]
  if {[llength $cells] != $count} {
    fail "sinks: [llength $cells] of $count $master macros found in the netlist"
  }
  foreach cell $cells {
    set clock_pins 0
    foreach pin [get_pins -of_objects $cell] {
      set port [sta::Pin_liberty_port $pin]
      if {$port eq "NULL"} {
        fail "sinks: [get_full_name $pin] has no Liberty port"
        continue
      }
      if {[get_property $port is_clock]} {
        dict set sinks [get_full_name $pin] [list $pin macro]
        incr clock_pins
      }
    }
    if {$clock_pins == 0} {
      fail "sinks: macro [get_full_name $cell] has no clock pin"
    }
  }
}

# clock network, traced from the sinks back to the clock ports through every
# cell input that carries a clock
set clock_nets [dict create]
set clock_drivers [dict create]
set level [lmap entry [dict values $sinks] {lindex $entry 0}]
while {[llength $level] > 0} {
  set next {}
  foreach pin $level {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    dict set clock_nets [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      dict set clock_drivers [string map {\\ {}} [get_full_name $port]] 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set clock_drivers [string map {\\ {}} [get_full_name $driver]] 1
      foreach input [get_pins -of_objects [sta::Pin_instance $driver] -filter "direction == input"] {
        if {[get_property $input clocks] ne ""} {
          lappend next $input
        }
      }
    }
  }
  set level $next
}

# every driver in the clock network must carry parasitics
# the annotation report escapes some brackets and slashes in names and
# get_full_name does not, so both sides are compared without backslashes
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[dict exists $clock_drivers $name]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "      $name drives a clock net without parasitics"
    }
  }
}
if {$unannotated > 0} {
  fail "parasitics: $unannotated of [dict size $clock_drivers] clock net drivers without parasitics"
}

# arrival of the rising clock edge at each sink
set arrivals [dict create]
set edges [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set arrivals $name {}
  dict set edges $name [expr {1e12 * [lindex [$clock waveform] 0]}]
  if {![$clock is_propagated]} {
    fail "$name: clock is not propagated"
  }
}
set missing 0
dict for {name entry} $sinks {
  lassign $entry pin kind
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) > 1e6 || abs($early) > 1e6} {
    incr missing
    if {$missing <= 10} {
      puts "      $name: clocks {$clocks}, arrival $late / $early"
    }
    continue
  }
  set clock [lindex $clocks 0]
  set edge [dict get $edges $clock]
  dict lappend arrivals $clock [list [expr {$late - $edge}] [expr {$early - $edge}] $kind $name]
}
if {$missing > 0} {
  fail "sinks: $missing clock pins without exactly one clock and an arrival"
}

# report
set report_file [expr {[info exists ::env(FLOW_CLOCK_REPORT)] ? $::env(FLOW_CLOCK_REPORT) : "$out/reports/clock_$corner.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "clock_net_drivers [dict size $clock_drivers]"
puts $report "clock_net_drivers_without_parasitics $unannotated"
puts $report "sinks [dict size $sinks]"
puts $report "sinks_without_arrival $missing"
dict for {clock list} $arrivals {
  if {[llength $list] == 0} {
    fail "$clock: no flop or macro clock pin has an arrival"
    puts $report "${clock}_pins 0"
    continue
  }
  set sorted [lsort -real -index 0 $list]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  set early_min [tcl::mathfunc::min {*}[lmap item $list {lindex $item 1}]]
  set macros [llength [lsearch -all -index 2 -exact $list macro]]
  puts $report "${clock}_pins [llength $list]"
  puts $report "${clock}_flop_pins [expr {[llength $list] - $macros}]"
  puts $report "${clock}_macro_pins $macros"
  puts $report "${clock}_latest_ps [format %.1f $latest]"
  puts $report "${clock}_earliest_ps [format %.1f $earliest]"
  puts $report "${clock}_skew_ps [format %.1f $skew]"
  puts $report "${clock}_earliest_early_ps [format %.1f $early_min]"
  foreach {target ok detail} [list \
      insertion [expr {$latest <= $insertion_max_ps}] \
        [format "latest arrival %.1f ps over %d pins, at most %d ps" $latest [llength $list] $insertion_max_ps] \
      skew [expr {$skew <= $skew_max_ps}] \
        [format "%.1f ps (%.1f to %.1f ps), at most %d ps" $skew $earliest $latest $skew_max_ps]] {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    puts $report "${clock}_$target $verdict"
    puts "$verdict  ${clock}_$target ($corner): $detail"
    if {!$ok} {
      incr failed
    }
  }
  set rank 0
  foreach item [lrange [lreverse $sorted] 0 [expr {$worst_count - 1}]] {
    incr rank
    puts $report "${clock}_latest_$rank [lindex $item 3] [format %.1f [lindex $item 0]]"
  }
  set rank 0
  foreach item [lrange $sorted 0 [expr {$worst_count - 1}]] {
    incr rank
    puts $report "${clock}_earliest_$rank [lindex $item 3] [format %.1f [lindex $item 0]]"
  }
}
puts $report "result [expr {$failed ? "FAIL" : "PASS"}]"
close $report

puts "clock_report $corner ($parasitics): $failed failed, report in $report_file"
if {$failed > 0} {
  exit 1
}
