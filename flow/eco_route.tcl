source flow/common.tcl

# detailed route of the repair round's nets
# a session of its own, without the timer; eco.tcl removed the wires of the
# nets that the round touched and gave them guides, and eco_swap.tcl swapped
# flavours after it
read_db $out/eco_swapped.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the repair round's count of nets to route again
set summary [open $out/eco_repaired.txt]
regexp {nets_rerouted (\d+)} [read $summary] -> rerouted
close $summary
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $rerouted nets to route again, $unrouted nets without wires"

# a detailed route on a routed database can stop on a pin without an access
# point (DRT-1231) on a net that the round did not touch, and it can leave
# markers. A second detailed_route in the same session starts from the
# first one's markers: in release-1.4 and release-1.5-try it held them
# (66 and 63) through every pass. So each attempt is a session of its own:
# it adds the nets of such pins, or the nets that the markers name, to
# eco_route_nets.txt and asks for another attempt (eco_route.retry), and
# the next session removes those nets' wires too before it routes. The
# error's message holds only the code, so each attempt's messages are kept
# in a file of their own and read there.
# a marker report after every pass shows where the violations gather
# the tree's nets carry a non-default rule of double spacing; read back from
# the routed database, their wires broke it against the supply rails at
# 2,232 places on M1 and M2 that no pass reduced, and pins lost their
# access points (DRT-1231), while sign-off holds such nets to the LEF's
# spacing and found no violation; without the rule the first pass left 49
# (drt-ndr)
if {$rerouted > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

proc eco_detailed_route {} {
  file delete {*}[glob -nocomplain $::out/eco_drc.rpt $::out/eco_drc.rpt-*.rpt]
  detailed_route -output_drc $::out/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -or_seed 1 -verbose 1
}

# nets named by earlier attempts
set list_path $out/eco_route_nets.txt
set listed {}
if {[file exists $list_path]} {
  set list_file [open $list_path]
  set listed [split [string trim [read $list_file]] \n]
  close $list_file
}
set attempt [llength [glob -nocomplain $out/logs/eco_route_attempt_*.log]]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: attempt $attempt, [llength $listed] listed nets routed again"

# the router writes its final marker report only when markers remain, so
# the last pass's report stands in when it is missing
proc marker_nets {} {
  set block [ord::get_db_block]
  set path $::out/eco_drc.rpt
  if {![file exists $path]} {
    set passes [lsort -integer [lmap name [glob -nocomplain $::out/eco_drc.rpt-*.rpt] {
      regsub {.*-(\d+)\.rpt$} $name {\1}
    }]]
    if {[llength $passes] == 0} {
      error "eco route: no marker report"
    }
    set path $::out/eco_drc.rpt-[lindex $passes end].rpt
  }
  set report [open $path]
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco route: no net for marker source $name"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set names [$net getName] 1
    }
  }
  close $report
  return [dict keys $names]
}

# another attempt with more nets, at most five in all
proc retry {names why} {
  if {$::attempt >= 4} {
    error "eco route: $why after [expr {$::attempt + 1}] attempts"
  }
  set list_file [open $::list_path a]
  foreach name $names {
    puts $list_file $name
  }
  close $list_file
  close [open $::out/eco_route.retry w]
  puts "eco route: $why, [llength $names] nets listed for the next attempt"
  exit 1
}

file delete $out/eco_route.retry
set attempt_log $out/logs/eco_route_attempt_$attempt.log
if {$rerouted > 0} {
  if {[catch {tee -file $attempt_log eco_detailed_route} message]} {
    set log [open $attempt_log]
    set pins [dict create]
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      dict set pins $pin 1
    }
    close $log
    if {[dict size $pins] == 0} {
      error "eco route: $message"
    }
    set names {}
    foreach pin [dict keys $pins] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco route: no instance for $pin"
      }
      lappend names [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
    }
    retry $names "pins without access points"
  }
  set markers [marker_nets]
  if {[llength $markers] > 0} {
    retry $markers "markers left"
  }
}

# fill after routing, as in the routed stage
source flow/cells.tcl
filler_placement $fill_masters
check_placement -verbose
global_connect

# the database is written ahead of extraction, which drops the router's patches
write_db $out/eco.odb
set summary [open $out/eco_route.txt w]
puts $summary "nets_without_wires $unrouted"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_attempts [expr {$attempt + 1}]"
puts $summary "nets_listed_by_attempts [llength $listed]"
close $summary
