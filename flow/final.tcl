source flow/common.tcl

read_db $out/eco.odb
source flow/cells.tcl
check_placement -verbose
global_connect

file mkdir $out/final
write_db $out/final/cdeq_slice.odb
write_def $out/final/cdeq_slice.def
write_verilog -remove_cells $fill_masters $out/final/cdeq_slice.v
