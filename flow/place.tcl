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

# port buffers
# buffer_ports skips inputs under case analysis (scan_en, test_mode), so
# those get theirs from insert_buffer, beside the pin; the scan ports get
# theirs when the chains are stitched
buffer_ports -inputs -outputs
set port_buffer BUFx4_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
}

# global placement
# FLOW_PLACE_REPAIR=0 places without timing, for a quick check of the
# floorplan and scan targets; FLOW_PLACE_TIMING_DRIVEN=0 places without the
# timing-driven iterations and repairs after
set repair [expr {![info exists ::env(FLOW_PLACE_REPAIR)] || $::env(FLOW_PLACE_REPAIR)}]
set timing_driven [expr {$repair && (![info exists ::env(FLOW_PLACE_TIMING_DRIVEN)] || $::env(FLOW_PLACE_TIMING_DRIVEN))}]
if {$timing_driven} {
  global_placement -density $place_density -timing_driven -pad_left $cell_padding -pad_right $cell_padding
} else {
  global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding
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
set_placement_padding -global -left $cell_padding -right $cell_padding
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
exec -ignorestderr $::env(PYTHON_EXE) flow/picture.py $out/placed.def $out/placed.png
