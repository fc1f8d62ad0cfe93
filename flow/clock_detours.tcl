# Clock nets whose global route is several times the box of their pins.
# One beat-pipe clock net of run 12 was routed 921 um for a 113 um span and
# clocked its registers 394 ps late at the fast corner, which the estimate
# after the tree did not show.
# a net of the tree: driven by a clock gate or a tree buffer, or loading a
# register's or an SRAM's clock pin
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} { return 1 }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc report_clock_detours {report ratio_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  set names {}
  foreach net [$block getNets] {
    if {![is_clock_net $net]} continue
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 < $x0} continue
    set name [string map {\\ {}} [$net getName]]
    dict set spans $name [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    lappend names $name
  }
  set lengths_file [file rootname $report]_lengths.txt
  report_wire_length -net $names -global_route -file $lengths_file
  set channel [open $lengths_file]
  set text [read $channel]
  close $channel
  set rows {}
  set found 0
  foreach line [split $text \n] {
    if {![regexp {^grt: (\S+) ([\d.]+) } $line -> name length]} continue
    set name [string map {\\ {}} $name]
    if {![dict exists $spans $name]} {
      utl::error FLW 101 "clock net $name in the wire length report has no pin box"
    }
    incr found
    set span [dict get $spans $name]
    set ratio [expr {$length / max($span, 10.0)}]
    if {$ratio > $ratio_limit} { lappend rows [list $name $length $span $ratio] }
  }
  # nets without a global route, such as abutting pins, may be left out
  if {$found < 0.99 * [dict size $spans]} {
    utl::error FLW 102 "$found of [dict size $spans] clock nets have a wire length in $lengths_file"
  }
  set channel [open $report w]
  puts $channel [format "%-70s %10s %10s %6s" "clock net" "route (um)" "span (um)" ratio]
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $channel [format "%-70s %10.1f %10.1f %6.1f" {*}$row]
  }
  close $channel
  if {[llength $rows]} {
    utl::warn FLW 103 "[llength $rows] clock nets routed over $ratio_limit times their span, see $report"
  }
  return [llength $rows]
}
