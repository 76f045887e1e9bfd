# setup and hold repair
# setup repair works on the worst fifth of the failing endpoints; over all
# of them a trial tree took 1,400 moves in 35 minutes and stayed near -20 ps
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -verbose
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
}
