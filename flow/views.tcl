source flow/common.tcl

# hand-off views of the final database, one corner a session
# with several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view
set corner $::env(CORNER)
read_db $out/final/cdeq_slice.odb
set block [ord::get_db_block]
file mkdir $out/views

# liberty of the one corner
foreach vt $vt_flavours {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/$bank_master.lib
read_liberty $platform/lib/NLDM/$store_master.lib

# parasitics, extracted once
set spef $out/views/cdeq_slice.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# the top drives the ports, so the model carries no driving cell: a run-time
# copy of the constraints leaves set_driving_cell out, since a timing model
# otherwise counts the driving cell's delay into every arc
set ::clock_tree_built 1
set sdc_in [open constraints/cdeq_slice_func.sdc]
set sdc_out [open $out/views/model_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/views/model_$corner.sdc
file delete $out/views/model_$corner.sdc
set_input_transition 0 [all_inputs]
write_timing_model -library_name cdeq_slice_$corner $out/views/cdeq_slice_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/cdeq_slice.lef
  foreach mode {func shift} {
    file copy -force constraints/cdeq_slice_$mode.sdc $out/views/cdeq_slice_$mode.sdc
  }
  file copy -force $out/final/cdeq_slice.v $out/views/cdeq_slice.v
  file copy -force $out/final/cdeq_slice.gds $out/views/cdeq_slice.gds
}
