proc report_timing_summary {report_file} {
  set report [open $report_file w]
  close $report
  report_tns -digits 1 >> $report_file
  report_wns -digits 1 >> $report_file
  report_worst_slack -max -digits 1 >> $report_file
  report_worst_slack -min -digits 1 >> $report_file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_design_area >> $report_file
}

proc write_summary {summary} {
  puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
  puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]"
  puts $summary "hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  dict for {vt count} $counts {
    puts $summary "vt_${vt}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
  }
}
