source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

read_kit
read_db $build/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band_width 3.0

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output reaches no other cell or port in shift.
set synchronizers {
  u_timebase.u_tick_sync.stage1$_DFF_P_ u_timebase.u_tick_sync.q$_DFF_P_
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_center {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Follows a clock pin back through buffers and clock gates to its port, and
# tells whether a gate lies on the way.
proc clock_source {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} { return $clock_sources($key) }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set result [list [[lindex $bterms 0] getName] 0]
  } else {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      utl::error FLW 70 "clock net $key has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] 1]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } else {
      utl::error FLW 71 "clock net $key is driven by $master"
    }
  }
  set clock_sources($key) $result
  return $result
}

# Flops are split by angle around the scan pins into wedges of equal count.
# Each chain runs out along one half of its wedge and back along the other,
# in a serpentine over bands of radius, so both chain ends lie at the pins.
proc order_chains {flops count apex} {
  global band_width
  lassign $apex apex_x apex_y
  set polar {}
  foreach flop $flops {
    lassign $flop name x y
    set angle [expr {atan2($y - $apex_y, $x - $apex_x)}]
    set radius [expr {hypot($x - $apex_x, $y - $apex_y)}]
    lappend polar [list $name $angle $radius]
  }
  set polar [lsort -real -index 1 $polar]
  set total [llength $polar]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set wedge [lrange $polar $start [expr {$end - 1}]]
    set start $end
    set middle [expr {[llength $wedge] / 2}]
    set order {}
    foreach half [list [lrange $wedge 0 [expr {$middle - 1}]] [lrange $wedge $middle end]] outward {1 0} {
      set bands {}
      foreach flop $half {
        dict lappend bands [expr {int([lindex $flop 2] / $band_width)}] $flop
      }
      set band_order [lsort -integer [dict keys $bands]]
      if {!$outward} { set band_order [lreverse $band_order] }
      set rising 1
      foreach band $band_order {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {!$rising} { set row [lreverse $row] }
        foreach flop $row { lappend order [lindex $flop 0] }
        set rising [expr {!$rising}]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Destroys constant drivers and buffers whose nets no longer reach a load,
# then the nets themselves.
proc remove_unloaded {names} {
  global block
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
      set inst [$iterm getInst]
      if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend names [[$input getNet] getName] }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

proc place_near {inst point} {
  global block dbu
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {round([lindex $point 0] * $dbu) - [$master getWidth] / 2}]
  set y [expr {round([lindex $point 1] * $dbu) - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock
set domains {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] port behind_gate
  dict lappend domains $port [list [$inst getName] {*}[center $inst]]
  dict set gated [$inst getName] $behind_gate
}
if {[lsort [dict keys $domains]] ne {clk tb_clk}} {
  utl::error FLW 72 "scan flops on clocks [dict keys $domains], clk and tb_clk expected"
}

# chain order
set clocks [concat [lrepeat $core_chains clk] tb_clk]
set pins {}
for {set i 0} {$i < [llength $clocks]} {incr i} {
  lappend pins [port_center scan_in\[$i\]] [port_center scan_out\[$i\]]
}
set apex [list [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}] \
  [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]]
set chains [order_chains [dict get $domains clk] $core_chains $apex]
lappend chains {*}[order_chains [dict get $domains tb_clk] 1 $apex]

foreach {first second} $synchronizers {
  set chains [lmap chain $chains { lsearch -all -inline -exact -not $chain $second }]
  set found 0
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set at [lsearch -exact [lindex $chains $i] $first]
    if {$at >= 0} {
      lset chains $i [linsert [lindex $chains $i] [expr {$at + 1}] $second]
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 73 "synchronizer stage $first is not a scan flop"
  }
}

# stitch
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} { lappend tie_nets [[[$inst findITerm L] getNet] getName] }
}
set added 0
set old_nets {}
set links {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]

  set port [$block findBTerm scan_in\[$index\]]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$index\]]
    $port connect $port_net
  }
  if {[loads $port_net]} {
    utl::error FLW 74 "scan_in\[$index\] already drives [loads $port_net] pins"
  }
  # The pins lie under a macro's edge, so the port buffers go halfway to
  # the chain ends and split the long wires.
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] input_scan_in_$index]
  place_near $buffer [midpoint [port_center scan_in\[$index\]] [center [$block findInst [lindex $chain 0]]]]
  incr added
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm Y] connect $net
  set previous [center $buffer]

  foreach name $chain {
    set flop [$block findInst $name]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend old_nets [[$si getNet] getName] }
    $si disconnect
    $si connect $net
    set here [center $flop]
    lappend links [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL's constant leaves scan_out on a tie net, which placement shares
  # among all sixteen ports. Each port gets a net and a buffer of its own.
  set port [$block findBTerm scan_out\[$index\]]
  if {[$port getNet] ne "NULL"} { lappend old_nets [[$port getNet] getName] }
  $port disconnect
  set port_net [odb::dbNet_create $block scan_out_${index}_buffered]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] output_scan_out_$index]
  [$buffer findITerm Y] connect $port_net
  incr added
  place_near $buffer [midpoint [port_center scan_out\[$index\]] [center [$block findInst [lindex $chain end]]]]
  [$buffer findITerm A] connect $net
}
set removed [remove_unloaded [lsort -unique [concat $tie_nets $old_nets]]]

# A tie net that still holds other constant outputs keeps the name of the
# scan_out port it lost, and write_verilog would then drive that port from
# the tie as well as from its buffer. Such nets are renamed.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  set name [string map {\[ _ \] ""} [$net getName]]_net
  if {![$net rename $name]} {
    utl::error FLW 78 "net [$net getName] holds no port of its name and cannot be renamed to $name"
  }
  utl::info FLW 79 "net [$port getName] renamed to $name, the port is on [[$port getNet] getName]"
}

# checks
set stitched 0
set tied {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr stitched
  set driving [driver [[$inst findITerm SI] getNet]]
  if {$driving ne "NULL" && [regexp {^TIE} [[[$driving getInst] getMaster] getName]]} { lappend tied [$inst getName] }
}
set chained [llength [concat {*}$chains]]
if {$chained != $stitched || [llength [lsort -unique [concat {*}$chains]]] != $chained} {
  utl::error FLW 75 "$chained chain places for $stitched scan flops"
}
if {[llength $tied]} {
  utl::error FLW 76 "[llength $tied] scan inputs still tied, such as [lindex $tied 0]"
}
foreach {first second} $synchronizers {
  foreach chain $chains {
    if {[lindex $chain end] eq $first} { utl::error FLW 77 "a chain ends on $first" }
  }
}

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
check_placement -verbose
check_supplies

# chain list
set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-5s %-6s %6s  %s  %s" chain clock length first last]
set index 0
foreach chain $chains clock $clocks {
  set ends [lmap name [list [lindex $chain 0] [lindex $chain end]] { string map {\\ ""} $name }]
  puts $channel [format "%-5d %-6s %6d  %s  %s" $index $clock [llength $chain] {*}$ends]
  incr index
}
close $channel

# wire and clock branch figures
set crossings 0
foreach chain $chains {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if {[dict get $gated $from] != [dict get $gated $to]} { incr crossings }
  }
}
set links [lsort -real $links]
set long [expr {[llength $links] - [lsearch -real -bisect $links 20.0] - 1}]
set channel [open $reports/scan_stitch.txt w]
puts $channel [format "flops %d, chains %d, buffers added %d, cells removed %d" $chained [llength $chains] $added $removed]
puts $channel [format "scan link length: total %.0f um, median %.2f um, longest %.1f um, %d over 20 um" \
  [tcl::mathop::+ {*}$links] [lindex $links [expr {[llength $links] / 2}]] [lindex $links end] $long]
puts $channel "links between a gated and an ungated clock branch: $crossings"
close $channel

# shift timing with ideal clocks
read_constraints constraints/shift.sdc
estimate_parasitics -placement
check_constrained $reports/scan_check_setup_shift.txt
report_checks -path_delay min -through [get_pins -hierarchical */SI] -group_path_count 5 -digits 1 > $reports/scan_shift_paths.txt
report_checks -path_delay max -through [get_pins -hierarchical */SI] -group_path_count 5 -digits 1 >> $reports/scan_shift_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/scan_shift_electrical.txt

write_db $build/3_5_scan.odb
