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

# parasitics
# the platform's rules file holds one model (DensityModel 0) and no corner
# of its own, so the slow session extracts once and writes that extraction
# under each corner's name rather than a scaled copy
set spef $out/views/cdeq_slice_$corner.spef
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach other {TT FF} {
    file copy -force $spef $out/views/cdeq_slice_$other.spef
  }
  set note [open $out/views/cdeq_slice_spef.txt w]
  puts $note "cdeq_slice_SS.spef, cdeq_slice_TT.spef and cdeq_slice_FF.spef hold one extraction."
  puts $note "OpenRCX read [file tail $platform]/rcx_patterns.rules, which has a single model"
  puts $note "(DensityModel 0) and no corner, so the three files carry the same"
  puts $note "resistance and capacitance, unscaled."
  close $note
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
set model $out/views/cdeq_slice_$corner.lib
write_timing_model -library_name cdeq_slice_$corner $model.raw

# supply pins
# the model writes the supplies as plain inputs and leaves the semicolon
# off the cell's area, so the copy gives them as power and ground pins at
# the corner's voltage and ends the area
set file [open $model.raw]
set text [read $file]
close $file
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
  error "no nom_voltage in $model.raw"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$type eq "POWER"} {
    append voltage_maps "\n${indent}voltage_map ($name, $voltage);"
    set pg_type primary_power
  } else {
    append voltage_maps "\n${indent}voltage_map ($name, 0.0);"
    set pg_type primary_ground
  }
  set plain "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set power "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
  if {[regsub $plain $text $power text] != 1} {
    error "supply pin $name not found once in $model.raw"
  }
}
regsub {\n(\s*nom_voltage\s*:[^\n]*)} $text "\n\\1$voltage_maps" text
regsub {\n(\s*area : [0-9.]+) *\n} $text "\n\\1;\n" text
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.raw

if {$corner eq "SS"} {
  # abstract
  # the writer obstructs every layer it finds over the whole die, implants
  # and M9 included, which covers the supply pins; the copy keeps M1 to M8,
  # M8 because its straps are the grid's and no pins
  set raw $out/views/cdeq_slice_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set lef_in [open $raw]
  set lef_out [open $out/views/cdeq_slice.lef w]
  set in_obs 0
  set keep 1
  foreach line [split [string trimright [read $lef_in] "\n"] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set keep [regexp {^M[1-8]$} $layer]
    }
    if {$keep} {
      puts $lef_out $line
    }
  }
  close $lef_in
  close $lef_out
  file delete $raw

  foreach mode {func shift} {
    file copy -force constraints/cdeq_slice_$mode.sdc $out/views/cdeq_slice_$mode.sdc
  }
  file copy -force $out/final/cdeq_slice.v $out/views/cdeq_slice.v
  file copy -force $out/final/cdeq_slice.gds $out/views/cdeq_slice.gds
}
