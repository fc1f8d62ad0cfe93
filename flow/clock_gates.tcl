# Clock gate splitting, sourced by cts.tcl ahead of the tree. Each clock gate
# with more than gate_group_limit registers is split into copies, one for
# each group of its registers, found by halving the group along its longer
# side. A copy is placed at the middle of its group, so that the gate sits
# near its leaves and its enable sees nearly the full clock latency. With one
# gate for a whole unit, the gates sat about 255 ps into a tree of 550 ps and
# their enables missed setup by 63 ps (run 9).

set gate_group_limit 48

proc gate_sink_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc gate_sink_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    lappend points [list $iterm [$box xMin] [$box yMin] [[$iterm getInst] getName]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  # the name breaks ties, so that the split does not depend on the order of
  # the database
  set sorted [lsort -index 3 $points]
  set sorted [lsort -integer -index $axis $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [concat [gate_sink_groups $low $limit] [gate_sink_groups $high $limit]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set gates_split 0
set copies_made 0
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $gate_group_limit} continue

  set groups [gate_sink_groups $sinks $gate_group_limit]
  lassign [gate_sink_center [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_part$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block [$output getName]_part$index]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [gate_sink_center $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies_made
  }
  incr gates_split
}
utl::info FLW 72 "$gates_split clock gates split into $copies_made more copies, at most $gate_group_limit registers a gate"
