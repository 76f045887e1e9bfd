# clock gate splitting
# a gate with a large fanout is cloned into one gate per cluster of nearby
# registers, so that the tree reaches every register through the same depth
# and the gated branches need no delay buffers to match the free ones; a
# gate of 41 spread registers had 20 ps of wire on a leaf, so 40 at most
set split_fanout 40
set split_master ICGx3_ASAP7_75t_SL

proc split_clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_clusters [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set split_master_db [[ord::get_db] findMaster $split_master]
set split_gates 0
set new_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] <= $split_fanout} {
    $gate swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} [[$gate getMaster] getName]]]
    continue
  }

  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster [split_clusters $sinks $split_fanout] {
    set clone [odb::dbInst_create $block $split_master_db "[$gate getName]_split_$index"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable_net
    [$clone findITerm SE] connect $test_net
    [$clone findITerm GCLK] connect $clone_net
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $clone_net
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  incr split_gates
  incr new_gates $index
  if {[llength [$gated_net getITerms]] == 1} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
  }
}
puts "gate_split: $split_gates gates split into $new_gates"
