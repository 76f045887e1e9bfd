source flow/common.tcl

read_db $out/cts.odb
source flow/corners.tcl
source flow/repair.tcl
source flow/cells.tcl
set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells $dont_use]
set_wire_rc -clock -layer M5

# global route
# signals and clocks stay on M2 to M7, under the M8 and M9 mesh
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# the first detailed route left 39,045 violations after its first pass,
# four fifths of them on M2 (49% used) and most of the rest on M3, while M5
# and M7 were 11% and 2% used, so M2 and M3 keep more capacity back
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# M6 carries no cell pins and is the only horizontal layer over a bank, so
# it keeps its whole capacity; with the stock 0.25 the first pass left 8,773
# tracks of overflow over the banks, with none kept back 1,196
set_global_routing_layer_adjustment M6 0.0
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_setup_and_hold $setup_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

source flow/reports.tcl
report_timing_summary $out/global_route.rpt
set summary [open $out/global_route.txt w]
write_summary $summary
close $summary

write_db $out/grt.odb
