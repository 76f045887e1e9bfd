source flow/common.tcl

read_db $out/grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/cdeq_slice_func.sdc
unset_case_analysis [get_ports scan_en]
source flow/reports.tcl

# detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# a marker report after every pass shows where the violations gather
# FLOW_ROUTE_ITERATIONS bounds the passes for a run that must end in time
set route_iterations 64
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(FLOW_ROUTE_ITERATIONS)
}
proc route_details {} {
  detailed_route -output_drc $::out/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::route_iterations -or_seed 1 -verbose 1
}
route_details

# the kit's LEFs carry no antenna rules, so this finds nothing today; it
# stays in case they gain them
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 1 -ratio_margin 30 -jumper_only
  route_details
  incr rounds
}
check_antennas -report_file $out/antenna.rpt

# fill
# placed after routing, since 170,000 fill cells ahead of the router added
# to its memory; they have no signal pins, so the routes stay as they are
source flow/cells.tcl
filler_placement $fill_masters
check_placement -verbose
global_connect

# the database is written ahead of extraction, which drops the router's patches
write_db $out/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
report_timing_summary $out/routed.rpt
set summary [open $out/routed.txt w]
write_summary $summary
close $summary
