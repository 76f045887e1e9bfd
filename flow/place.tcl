source flow/common.tcl

read_db $out/scan.odb

source flow/corners.tcl
read_sdc constraints/cdeq_slice_func.sdc
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# tie cells, one for each load
foreach {cell pin} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# global placement
# FLOW_PLACE_REPAIR=0 places without timing, for a quick check of the
# floorplan and scan targets
set repair [expr {![info exists ::env(FLOW_PLACE_REPAIR)] || $::env(FLOW_PLACE_REPAIR)}]
if {$repair} {
  global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1
}
estimate_parasitics -placement
if {$repair} {
  repair_design
}

# timing repair
# setup is repaired at the slow corner and hold at the fast one, each against
# the worse of the two, with the margins kept for the clock tree
if {$repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/placed.odb
write_def $out/placed.def

# reports
source flow/reports.tcl
report_timing_summary $out/place.rpt
report_cell_usage -verbose -file $out/cell_usage.rpt
set summary [open $out/place.txt w]
write_summary $summary
close $summary

# picture
exec $::env(PYTHON_EXE) flow/picture.py $out/placed.def $out/placed.png
