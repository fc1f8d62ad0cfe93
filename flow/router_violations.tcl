# The router violations that the eco fixes stage counts after its reroute.
#
# The stage blocks a layer along a macro's edge while it routes a
# violation's net again, and takes the blockage off before it writes the
# database. A spacing violation between one net's shape and an obstruction
# alone is then left out of the count when its box lies at least
# spacing_floor from every macro: the shape lies on the far side of the box
# from the blockage, and the design has no obstruction of its own (the stage
# checks that before it adds any). Every other violation counts: shorts,
# any violation with a cell or a macro among its sources, and any that the
# report's format leaves unread stops the stage.
#
# text: the router's report; macros: one {x0 y0 x1 y1} box a macro, in um.
# Returns the number of counted violations and one line for each left out.
proc sort_router_violations {text macros spacing_floor} {
  set found [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set total [regexp -all -line {^\s*violation type:} $text]
  if {[llength $found] / 8 != $total} {
    error "[expr {[llength $found] / 8}] of $total violations read"
  }
  set left 0
  set left_out {}
  foreach {- type srcs x0 y0 x1 y1 layer} $found {
    set srcs [split [string trim $srcs]]
    set nets [lsearch -all -inline -regexp $srcs {^net:}]
    set others [lsearch -all -inline -not -regexp $srcs {^(net:.*|obstruction:|)$}]
    set distance inf
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      set dx [expr {max(0.0, $mx0 - $x1, $x0 - $mx1)}]
      set dy [expr {max(0.0, $my0 - $y1, $y0 - $my1)}]
      set distance [expr {min($distance, hypot($dx, $dy))}]
    }
    if {[string match "*Spacing*" $type] && "obstruction:" in $srcs && [llength $nets] == 1
        && ![llength $others] && $distance >= $spacing_floor} {
      lappend left_out "$type between [string range [lindex $nets 0] 4 end] and a blockage,\
        box $x0 $y0 $x1 $y1 um on $layer, [format %.3f $distance] um from the nearest macro"
    } else {
      incr left
    }
  }
  return [list $left $left_out]
}
