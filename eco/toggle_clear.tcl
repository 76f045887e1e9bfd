# return toggles of cfg_regs hold through the main end's own reset
# Sourced by the flow's ECO stage (FLOW_ECO_PATCH) inside its repair round,
# on a database synthesized before the repair. The toggle flops' old D logic
# already gives 0 while end_reset is high, so the new next state is
#   (old_d | (end_reset & q)) & ~((xreq_primed[1] | test_mode) & xreq_c)
# built from nine cells beside the flops. toggle_clear_netlist.py makes the
# same edit to the synthesized netlist.
set block [ord::get_db_block]

# the database escapes the brackets of instance names
proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "toggle clear: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "toggle clear: $inst_name/$pin is not connected"
  }
  return $iterm
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "toggle clear: net $name exists"
  }
  return $net
}

proc eco_cell {master_name name location connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "toggle clear: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "toggle clear: instance $name exists"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

# shared terms, as synthesized: _4100_ drives cross_rst_n (~end_reset) and
# takes ~xreq_c on B; _5095_ drives ~test_mode
set cross_rst_n [[eco_iterm u_cfg_regs/_4100_ Y] getNet]
set xreq_c_n [[eco_iterm u_cfg_regs/_4100_ B] getNet]
set test_mode_n [[eco_iterm u_cfg_regs/_5095_ Y] getNet]
set primed_iterm [eco_iterm {u_cfg_regs/xreq_primed[1]$_SDFF_PN0_} QN]
set primed_n [$primed_iterm getNet]
set clear_n [eco_net u_cfg_regs/toggle_clear_n]
# toggle_clear_n = (~xreq_primed[1] & ~test_mode) | ~xreq_c
eco_cell AO21x2_ASAP7_75t_R u_cfg_regs/toggle_clear_gate [[$primed_iterm getInst] getLocation] \
  [list A1 $primed_n A2 $test_mode_n B $xreq_c_n Y $clear_n]

# each toggle flop
set flops {
  read_toggle$_SDFFE_PP0P_
  error_toggle[0]$_SDFFE_PP0P_
  error_toggle[1]$_SDFFE_PP0P_
  error_toggle[2]$_SDFFE_PP0P_
}
set index 0
foreach flop $flops {
  set d_iterm [eco_iterm u_cfg_regs/$flop D]
  set old_d [$d_iterm getNet]
  set qn [[eco_iterm u_cfg_regs/$flop QN] getNet]
  set location [[$d_iterm getInst] getLocation]
  set hold [eco_net u_cfg_regs/toggle_hold_$index]
  set next [eco_net u_cfg_regs/toggle_next_$index]
  eco_cell NOR2x1_ASAP7_75t_R u_cfg_regs/toggle_hold_gate_$index $location \
    [list A $cross_rst_n B $qn Y $hold]
  eco_cell OA21x2_ASAP7_75t_R u_cfg_regs/toggle_next_gate_$index $location \
    [list A1 $old_d A2 $hold B $clear_n Y $next]
  $d_iterm disconnect
  $d_iterm connect $next
  incr index
}
puts "toggle clear: 9 cells on [llength $flops] toggle flops"
