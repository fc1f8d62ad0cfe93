set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A synchronizer's first stage stays followed by its own second stage, as
# stitched, so that its output reaches no other cell or port in shift.
set synchronizers {
  u_timebase.u_tick_sync.stage1$_DFF_P_ u_timebase.u_tick_sync.q$_DFF_P_
}

proc flop_point {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Follows a net back through buffers to the port or the cell pin behind it.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [[$iterm getMTerm] getName] [$inst getName]]
  }
  return {}
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Chains as stitched: each SI pin names its predecessor, a flop's QN or a
# scan_in port, and each scan_out port its last flop.
proc read_chains {} {
  global block
  set successor {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    lassign [scan_source [[$inst findITerm SI] getNet]] pin from
    if {$pin ni {port QN}} {
      utl::error FLW 90 "SI of [$inst getName] is not driven by a scan_in port or a flop"
    }
    if {[dict exists $successor $from]} {
      utl::error FLW 91 "$from drives the SI pins of [dict get $successor $from] and [$inst getName]"
    }
    dict set successor $from [$inst getName]
  }
  set chains {}
  set chained 0
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set chain {}
    set name scan_in\[$index\]
    while {[dict exists $successor $name] && [llength $chain] <= $flops} {
      set name [dict get $successor $name]
      lappend chain $name
    }
    lassign [scan_source [[$block findBTerm scan_out\[$index\]] getNet]] pin last
    if {![llength $chain] || $pin ne "QN" || $last ne [lindex $chain end]} {
      utl::error FLW 92 "chain $index from scan_in\[$index\] does not end at scan_out\[$index\]"
    }
    lappend chains $chain
    incr chained [llength $chain]
  }
  if {$chained != $flops} {
    utl::error FLW 93 "$chained of $flops scan flops lie on a chain"
  }
  return $chains
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the driving clock gate of a leaf net, or none for the ungated tree
proc clock_gate {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Visits groups of points in a short path: nearest first from the start, then
# 2-opt. The start is a point, and a group named in last stays at the end.
proc short_path {points start last} {
  set path {}
  set open [lsearch -all -inline -exact -not [dict keys $points] $last]
  set here $start
  while {[llength $open]} {
    set best 0
    set best_distance 1e12
    for {set i 0} {$i < [llength $open]} {incr i} {
      set gap [distance $here [dict get $points [lindex $open $i]]]
      if {$gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    lappend path [lindex $open $best]
    set here [dict get $points [lindex $open $best]]
    set open [lreplace $open $best $best]
  }
  if {$last ne ""} { lappend path $last }

  set xy [concat [list $start] [lmap key $path { dict get $points $key }]]
  set count [llength $xy]
  set fixed [expr {$last ne "" ? $count - 1 : $count}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $fixed - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $fixed} {incr j} {
        set before [distance [lindex $xy $i-1] [lindex $xy $i]]
        set after [distance [lindex $xy $i-1] [lindex $xy $j]]
        if {$j < $count - 1} {
          set before [expr {$before + [distance [lindex $xy $j] [lindex $xy $j+1]]}]
          set after [expr {$after + [distance [lindex $xy $i] [lindex $xy $j+1]]}]
        }
        if {$after < $before - 1e-6} {
          set xy [lreplace $xy $i $j {*}[lreverse [lrange $xy $i $j]]]
          set path [lreplace $path $i-1 $j-1 {*}[lreverse [lrange $path $i-1 $j-1]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# Orders flops {name x y key ...} by their keys in turn, a group for each
# value, and by location in the end. The first flop named leads and the last
# closes; here is the point the order starts from and is left at its end.
proc arrange {flops first last hereName} {
  upvar $hereName here
  if {![llength $flops]} { return {} }
  set level [expr {[llength [lindex $flops 0]] - 3}]
  if {$level == 0} {
    set points {}
    foreach flop $flops { dict set points [lindex $flop 0] [lrange $flop 1 2] }
    set order {}
    if {[dict exists $points $first]} {
      lappend order $first
      set here [dict get $points $first]
    }
    set inner [dict filter $points script {name point} { expr {$name ni [list $first $last]} }]
    lappend order {*}[short_path $inner $here ""]
    if {[dict exists $points $last]} { lappend order $last }
    set here [dict get $points [lindex $order end]]
    return $order
  }

  set groups {}
  set first_key ""
  set last_key ""
  foreach flop $flops {
    set key [lindex $flop 3]
    if {[lindex $flop 0] eq $first} { set first_key $key }
    if {[lindex $flop 0] eq $last} { set last_key $key }
    dict lappend groups $key [lreplace $flop 3 3]
  }
  # both ends in one group: the first flop leads alone
  if {$first_key ne "" && $first_key eq $last_key && [llength [dict get $groups $first_key]] > 1} {
    set members [dict get $groups $first_key]
    set at [lsearch -exact -index 0 $members $first]
    dict set groups $first_key [lreplace $members $at $at]
    set first_key " $first"
    dict set groups $first_key [list [lindex $members $at]]
  }
  set points {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    dict set points $key [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  if {$first_key ne ""} {
    lappend order {*}[arrange [dict get $groups $first_key] $first $last here]
    dict unset points $first_key
  }
  foreach key [short_path $points $here $last_key] {
    lappend order {*}[arrange [dict get $groups $key] $first $last here]
  }
  return $order
}

# Orders a chain's flops by clock gate, then by leaf net, then by location,
# keeping its first and last flop.
proc leaf_order {chain} {
  global block
  if {[llength $chain] < 3} { return $chain }
  set flops {}
  set gates {}
  foreach name $chain {
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $gates [$leaf getName]]} { dict set gates [$leaf getName] [clock_gate $leaf] }
    lappend flops [list $name {*}[flop_point $inst] [dict get $gates [$leaf getName]] [$leaf getName]]
  }
  set here [lrange [lindex $flops 0] 1 2]
  set order [arrange $flops [lindex $chain 0] [lindex $chain end] here]
  if {[llength $order] != [llength $chain] || [lindex $order 0] ne [lindex $chain 0] || [lindex $order end] ne [lindex $chain end]} {
    utl::error FLW 97 "the order of the chain from [lindex $chain 0] lost flops or ends"
  }
  return $order
}

proc chain_figures {chains} {
  global block
  set links 0
  set shared 0
  set length 0.0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      set launch [$block findInst $from]
      set capture [$block findInst $to]
      incr links
      if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} { incr shared }
      set length [expr {$length + [distance [flop_point $launch] [flop_point $capture]]}]
    }
  }
  return [list $links $shared $length]
}

# fast-corner hold slack of every SI pin: count, worst, total below 0, and
# the number below each margin
proc si_hold {margins} {
  set pins [get_pins -hierarchical */SI]
  set ends [find_timing_paths -scenes fast -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]
  set slacks [lsort -real [lmap end $ends { sta::time_sta_ui [$end slack] }]]
  set total 0.0
  foreach slack $slacks {
    if {$slack >= 0} break
    set total [expr {$total + $slack}]
  }
  set counts [lmap margin $margins { expr {[lsearch -real -bisect $slacks [expr {$margin - 1e-6}]] + 1} }]
  return [list [llength $slacks] [lindex $slacks 0] $total {*}$counts]
}

proc report_figures {channel stage chains} {
  lassign [chain_figures $chains] links shared length
  lassign [si_hold {0 5 20}] count worst total below_0 below_5 below_20
  set line [format "%-6s %6d links, %6d within a leaf, %7.0f um; SI hold at fast, %d pins: worst %.1f ps, total %.1f ps, below 0 / 5 / 20 ps: %d / %d / %d" \
    $stage $links $shared $length $count $worst $total $below_0 $below_5 $below_20]
  puts $channel $line
  utl::info FLW 98 $line
}

set reorder_channel [open $reports/scan_reorder.txt w]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set stitched [read_chains]
report_figures $reorder_channel before $stitched

# new order
set reordered {}
set second_stages [dict values $synchronizers]
foreach chain $stitched {
  set order {}
  set trimmed [lmap name $chain { if {$name in $second_stages} continue; set name }]
  foreach name [leaf_order $trimmed] {
    lappend order $name
    if {[dict exists $synchronizers $name]} { lappend order [dict get $synchronizers $name] }
  }
  lappend reordered $order
}

# relink
set relinked 0
set old_nets {}
foreach chain $reordered {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set net [[[$block findInst $from] findITerm QN] getNet]
    set si [[$block findInst $to] findITerm SI]
    if {[$si getNet] eq $net} continue
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $net
    incr relinked
  }
}

# Buffers that setup repair may have put on a link are left without loads
# once it is relinked, and are removed.
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set inst [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  lappend old_nets [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# checks
set chains [read_chains]
foreach chain $chains old $stitched {
  if {[lsort $chain] ne [lsort $old] || [lindex $chain 0] ne [lindex $old 0] || [lindex $chain end] ne [lindex $old end]} {
    utl::error FLW 94 "the chain from [lindex $old 0] lost its flops or ends in the reorder"
  }
}
foreach {first second} $synchronizers {
  foreach chain $chains {
    set at [lsearch -exact $chain $first]
    if {$at >= 0 && [lindex $chain $at+1] ne $second} {
      utl::error FLW 95 "$first is not followed by $second"
    }
  }
}

estimate_parasitics -placement
report_figures $reorder_channel after $chains
puts $reorder_channel "links relinked $relinked, buffers removed $removed"
close $reorder_channel

# chain list
set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-5s %-6s %6s  %s  %s" chain clock length first last]
set index 0
foreach chain $chains {
  set clock [clock_port [[[$block findInst [lindex $chain 0]] findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 96 "no clock port found for chain $index"
  }
  set ends [lmap name [list [lindex $chain 0] [lindex $chain end]] { string map {\\ ""} $name }]
  puts $channel [format "%-5d %-6s %6d  %s  %s" $index $clock [llength $chain] {*}$ends]
  incr index
}
close $channel
