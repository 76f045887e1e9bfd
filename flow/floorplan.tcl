source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$store_master.lef
read_verilog $out/synth.v
link_design cdeq_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# fixed at the rtl freeze, where the synthesized cells and the macros came
# to 52% of a 1.6:1 core; the utilization is reported against it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 258.768
set core_height 162.000
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $out/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# coefficient stores
# both hang from the north corners with their pin edges facing inwards; the
# requested corner sits 0.1 um inside the core because place_macro moves the
# pins onto their tracks
set stores [instances_of $store_master]
set store_master_db [[lindex $stores 0] getMaster]
set store_width [expr {double([$store_master_db getWidth]) / $dbu}]
set store_height [expr {double([$store_master_db getHeight]) / $dbu}]
set store_y [expr {$y1 - $store_height - 0.1}]
place_macro -macro_name [[lindex $stores 0] getName] -location [list [expr {$x0 + 0.1}] $store_y] -orientation MY
place_macro -macro_name [[lindex $stores 1] getName] -location [list [expr {$x1 - $store_width - 0.1}] $store_y] -orientation R0

# data banks
# two tiers of four; each pair faces one register channel with its pin edges
set banks [instances_of $bank_master]
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set cluster_width [expr {2 * $pair_width + $bank_pair_gap}]
set cluster_height [expr {2 * $bank_height + $bank_tier_gap}]
set cluster_x [expr {0.054 * round(($x0 + $x1 - $cluster_width) / 2 / 0.054)}]
set cluster_y [expr {0.27 * round(($y0 + $y1 - $cluster_height) / 2 / 0.27)}]

set index 0
foreach tier {0 1} {
  set bank_y [expr {$cluster_y + $tier * ($bank_height + $bank_tier_gap)}]
  foreach pair {0 1} {
    set pair_x [expr {$cluster_x + $pair * ($pair_width + $bank_pair_gap)}]
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $pair_x $bank_y] -orientation MY
    incr index
    place_macro -macro_name [[lindex $banks $index] getName] -location [list [expr {$pair_x + $bank_width + $bank_channel}] $bank_y] -orientation R0
    incr index
  }
}

# keep-outs
foreach inst [concat $stores $banks] {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
# the pin order is the array integrator's; each pin goes on its track at
# the position that the order gives, with the stock pin shape
set pin_depth 0.084
set pin_width 0.024
set ordered {}
set order [open flow/pin_order.csv]
foreach line [split [read $order] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] pin edge layer position
  switch $edge {
    west  {set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $pin_width]}
    east  {set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $pin_width]}
    south {set location [list $position [expr {$pin_depth / 2}]]; set size [list $pin_width $pin_depth]}
    north {set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $pin_width $pin_depth]}
    default {error "pin order: $pin has no edge $edge"}
  }
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin order: $pin is no port of the design"
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
  lappend ordered $pin
}
close $order
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $ordered && [$bterm getSigType] ni {POWER GROUND}} {
    error "pin order: port [$bterm getName] is missing"
  }
}

# taps
# rows are cut around the macros by the same keep-out
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

report_design_area
write_db $out/floorplan.odb
