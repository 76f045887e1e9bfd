set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)

# floorplan
set utilization 0.52
set aspect 1.6
set core_margin 1.08
set bank_master fakeregfile_128x64
set store_master fakeram_256x128
set bank_channel 14.04
set bank_tier_gap 10.8
set bank_pair_gap 21.6
set macro_halo 2.16
set tap_distance 25
set max_placed_utilization 0.70
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# placement and repair, margins in ps
set place_density 0.66
set cell_padding 1
set setup_margin 20
set hold_margin 10
set eco_setup_margin 5
set eco_hold_margin 5

# scan
set clk_chains 7
set hclk_chains 1

# threshold voltages, rvt first
set vt_flavours {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* AO221x* AO222x* AO32x*}

# instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}
