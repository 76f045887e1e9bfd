source flow/common.tcl

# repair in a session of its own
# with the constraints read a second time in the tree's session, every
# resizer move searched the whole design again
read_db $out/cts_tree.odb
source flow/corners.tcl
source flow/repair.tcl
set_dont_use [get_lib_cells $dont_use]
set_wire_rc -clock -layer M5

# timing with the built tree
# with ::clock_tree_built set the clocks are propagated and port budgets
# follow the tree; scan_en is released so that the shift paths get their
# hold buffers
set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_setup_and_hold $setup_margin $hold_margin
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/cts.odb

# reports
source flow/reports.tcl
set report_file $out/cts.rpt
report_timing_summary $report_file
report_clock_skew -digits 1 >> $report_file
set summary [open $out/cts.txt w]
write_summary $summary
close $summary
