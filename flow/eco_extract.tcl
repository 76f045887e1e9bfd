source flow/common.tcl

# extraction and timing of the repaired database
read_db $out/eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc
unset_case_analysis [get_ports scan_en]
source flow/reports.tcl

source flow/modes.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_timing_summary $out/eco.rpt
read_shift_constraints
set hold_shift_after [sta::worst_slack -min -corner fast]
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 > $out/eco_shift.rpt
read_func_constraints

set summary [open $out/eco.txt w]
set repaired [open $out/eco_repaired.txt]
puts -nonewline $summary [read $repaired]
close $repaired
puts $summary "hold_wns_shift_ps [format %.1f $hold_shift_after]"
# swaps of a round, one line each in its report, when the stage has run it
proc swap_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set report [open $path]
  set count [llength [split [string trim [read $report]] \n]]
  close $report
  return $count
}
puts $summary "vt_swaps [swap_count $out/eco_swaps.txt]"
# the second round, on this extraction
puts $summary "vt_trim_swaps [swap_count $out/eco_trims.txt]"
write_summary $summary
close $summary
