source flow/common.tcl

read_db $out/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 repeats within the width of a bank, so that the M6 straps of every bank
# grid meet a strap of each net
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.6

# M8 and M9 carry only supply, at 2.0 um, the widest that M8's LEF and the
# deck's M9.W.5 allow; M8 repeats at half the M9 pitch, which shortens the
# run along M9 from a pad to an M8 strap of its net, where 62 to 68% of the
# drop at the banks was taken, and the run along M7 over the banks; at this
# offset every M8 strap stays within the M7 straps' reach, so M7 keeps its
# shapes, and the M9 centres and with them the pad points stay as they were
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.8 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# the stock via arrays between M6 and M7 and between M8 and M9 stand closer
# than the deck allows, so their cuts get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank cluster
# the banks carry M5 straps at a fifth of the core pitch; their M6 straps
# keep the core pitch, because M6 is the only free horizontal layer over a
# bank and straps at a fifth of the pitch left global routing 26,000 tracks
# short there
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# coefficient stores
define_pdn_grid -name stores -voltage_domains CORE -macro -cells $store_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
