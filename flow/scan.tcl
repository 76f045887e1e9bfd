source flow/common.tcl

read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that clocks a register, through clock gates and buffers
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# a register that samples the rst_n port is the first stage of a synchronizer
# of that asynchronous port; synthesis leaves the synchronizer's tied-off
# reset as an AND gate with a tie cell, so the trace passes such gates
proc tied_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]}]
}

proc samples_rst_n {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "rst_n"} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return [samples_rst_n [$inst findITerm A] [expr {$depth - 1}]]
  }
  if {![regexp {^AND} $master]} {
    return 0
  }
  set open {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && ![tied_high [$input getNet]]} {
      lappend open $input
    }
  }
  return [expr {[llength $open] == 1 && [samples_rst_n [lindex $open 0] [expr {$depth - 1}]]}]
}

# clocks of the registers and ports within a few gates of a pin; rst_n is
# left out because it reaches registers only through its synchronizers or
# the test bypass
proc sources_of {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
    if {$port eq "rst_n" || [$bterm getIoType] ne "INPUT"} {
      return {}
    } elseif {[string match h* $port]} {
      return hclk
    } else {
      return clk
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [clock_root [$inst findITerm CLK]]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[sources_of $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# scan replacement
# every plain flop becomes the mux-D flop of the same strength and flavour;
# SDFH has QN only, as DFFHQN does, so the data path keeps its polarity and
# the chains invert at each stage
set scan_en [[$block findBTerm scan_en] getNet]
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge strength vt]} {
    if {[string match DFFASRHQN* $name]} {
      lappend kept $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # SI waits on scan_en until the chains are stitched by location after
  # placement, which keeps it constant in every mode and adds no cell
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $scan_en
  lappend swapped $scan_flop
}

# clock domains and synchronizer first stages
# a first stage is a register that takes data from the other clock within
# three gates
set domain_count [dict create]
set first_stages 0
foreach flop $swapped {
  set root [clock_root [$flop findITerm CLK]]
  if {$root ni {clk hclk}} {
    error "scan flop [$flop getName] is clocked from '$root', not from clk or hclk"
  }
  odb::dbStringProperty_create $flop scan_clock $root
  dict incr domain_count $root

  set first [samples_rst_n [$flop findITerm D] 3]
  foreach source [sources_of [$flop findITerm D] 3] {
    if {$source ne "" && $source ne $root} {
      set first 1
    }
  }
  odb::dbIntProperty_create $flop sync_first $first
  incr first_stages $first
}

global_connect

set report [open $out/scan.txt w]
puts $report "scan_flops [llength $swapped]"
foreach root {clk hclk} {
  puts $report "scan_flops_$root [expr {[dict exists $domain_count $root] ? [dict get $domain_count $root] : 0}]"
}
puts $report "synchronizer_first_stages $first_stages"
puts $report "non_scan_flops [llength $kept]"
foreach inst $kept {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
close $report

write_db $out/scan.odb
