source flow/common.tcl

set slvt_max_pct 35
set rvt_min_pct 30

set database $::env(FLOW_CHECK_DB)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  vt_mix: $database holds no block"
  exit 1
}

# count by flavour
# every standard cell counts in the first set. The second leaves out taps,
# fill, decap and endcaps, which have no logic, and keeps the tie cells.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set counts [dict create]
foreach set_name {all logic} {
  foreach vt $vt_flavours {
    dict set counts $set_name $vt 0
  }
}
set macros 0
set ties 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} {
    lappend unknown "[$inst getName] ([$master getName], $type)"
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  dict set counts all $vt [expr {[dict get $counts all $vt] + 1}]
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    incr ties
  }
  if {$type ni $physical_types && ![string match ENDCAP* $type]} {
    dict set counts logic $vt [expr {[dict get $counts logic $vt] + 1}]
  }
}

# report
set report_file [expr {[info exists ::env(FLOW_VT_REPORT)] ? $::env(FLOW_VT_REPORT) : "$out/reports/vt_mix.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database $database"
puts $report "macros $macros"
puts $report "tie_cells $ties"
puts $report "unclassified [llength $unknown]"
set failed [llength $unknown]
foreach name [lrange $unknown 0 9] {
  puts "FAIL  vt_mix: $name is not an ASAP7 standard cell of a known flavour"
}
foreach set_name {all logic} {
  set total [tcl::mathop::+ {*}[dict values [dict get $counts $set_name]]]
  puts $report "${set_name}_cells $total"
  if {$total == 0} {
    puts "FAIL  vt_mix: no standard cells in $database"
    incr failed
    continue
  }
  foreach vt $vt_flavours {
    set count [dict get $counts $set_name $vt]
    set key ${set_name}_[string tolower $vt]vt
    puts $report "${key}_cells $count"
    puts $report "${key}_pct [format %.2f [expr {100.0 * $count / $total}]]"
  }
  set slvt [dict get $counts $set_name SL]
  set rvt [dict get $counts $set_name R]
  foreach {target ok detail} [list \
      slvt_max [expr {100 * $slvt <= $slvt_max_pct * $total}] \
        [format "%.2f%% SLVT of %d cells, at most %d%%" [expr {100.0 * $slvt / $total}] $total $slvt_max_pct] \
      rvt_min [expr {100 * $rvt >= $rvt_min_pct * $total}] \
        [format "%.2f%% RVT of %d cells, at least %d%%" [expr {100.0 * $rvt / $total}] $total $rvt_min_pct]] {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    puts $report "${set_name}_${target} $verdict"
    puts "$verdict  ${target} (${set_name}): $detail"
    if {!$ok} {
      incr failed
    }
  }
}
puts $report "result [expr {$failed ? "FAIL" : "PASS"}]"
close $report

puts "vt_mix: $failed failed, report in $report_file"
if {$failed > 0} {
  exit 1
}
