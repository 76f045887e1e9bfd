# setup and hold repair
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
}
