set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect {count names what} {
  if {[llength $names] != $count} {
    utl::error FLW 40 "$count $what expected, found [llength $names]: $names"
  }
}

proc edges {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# Places the macro with its lower left corner at x y, then moves it up (or
# right, when rotated) by less than one track, or down where that would leave
# the core, so that its signal pins sit on M4 (or M5) tracks. place_macro does
# not snap rotated macros and checks their unrotated size against the core.
proc put {name x y orientation} {
  global core_left core_right core_bottom core_top
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
  }
  set box [$pin getBBox]
  if {$orientation in {R0 R180 MX MY}} {
    set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  set shift [expr {([lindex $track 0] - $center) % $pitch}]
  lassign [edges $name] left bottom right top
  if {$orientation in {R0 R180 MX MY}} {
    if {$top + $shift / double($dbu) > $core_top + 1e-6} { set shift [expr {$shift - $pitch}] }
    set y [expr {$y + $shift / double($dbu)}]
  } else {
    if {$right + $shift / double($dbu) > $core_right + 1e-6} { set shift [expr {$shift - $pitch}] }
    set x [expr {$x + $shift / double($dbu)}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set allow_list [macros_of fakeram7_2048x39]
set conn_table [macros_of fakeram_256x128]
set template [macros_of fakeram7_64x256 *responder*]
set segments [lsearch -all -inline -not -exact [macros_of fakeram7_64x256] [lindex $template 0]]
expect 2 $allow_list "allow-list SRAMs"
expect 4 $conn_table "connection-table SRAMs"
expect 1 $template "template SRAMs"
expect 2 $segments "segment SRAMs"

# north band: allow-list pair at the west, pins facing across their channel,
# address end west and read data east
set strip_height [expr {[lindex [edges [lindex $allow_list 0]] 2] - [lindex [edges [lindex $allow_list 0]] 0]}]
put [lindex $allow_list 0] $core_left [expr {$core_top - $strip_height}] R90
put [lindex $allow_list 1] $core_left [expr {$core_top - 2 * $strip_height - $allow_channel}] MYR90

# segment SRAM A across its channel from the allow-list read-data end
lassign [edges [lindex $segments 0]] left bottom right top
set sram_height [expr {$top - $bottom}]
set sram_width [expr {$right - $left}]
put [lindex $segments 0] [expr {[lindex [edges [lindex $allow_list 0]] 2] + $segment_channel}] [expr {$core_top - $sram_height}] R0

# south band: connection table as two facing pairs, read-data ends meeting
# in the middle of the table
set table_height [expr {[lindex [edges [lindex $conn_table 0]] 2] - [lindex [edges [lindex $conn_table 0]] 0]}]
set upper_row [expr {$core_bottom + $table_height + $table_channel}]
put [lindex $conn_table 0] $core_left $core_bottom MYR90
put [lindex $conn_table 1] $core_left $upper_row R90
put [lindex $conn_table 2] [lindex [edges [lindex $conn_table 0]] 2] $core_bottom R270
put [lindex $conn_table 3] [lindex [edges [lindex $conn_table 1]] 2] $upper_row MXR90

# segment SRAM B across its channel from the table
set table_end [expr {max([lindex [edges [lindex $conn_table 2]] 2], [lindex [edges [lindex $conn_table 3]] 2])}]
put [lindex $segments 1] [expr {$table_end + $segment_channel}] $core_bottom R0

# middle band: template SRAM with its back on the east edge
set band_bottom [lindex [edges [lindex $conn_table 1]] 3]
set band_top [lindex [edges [lindex $allow_list 1]] 1]
put $template [expr {$core_right - $sram_width}] [expr {($band_bottom + $band_top - $sram_height) / 2}] R0
