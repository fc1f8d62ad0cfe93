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

# The fakeram pins are M4 squares on one long edge. Turned by 90 degrees they
# face north or south, where the router finds no legal access point (DRT-0073),
# so every SRAM stays upright (R0, R180, MX or MY).

# west column: allow-list pair from the top edge, pins facing across their
# channel, address and write-data ends at its open south end
lassign [edges [lindex $allow_list 0]] left bottom right top
set strip_width [expr {$right - $left}]
set strip_height [expr {$top - $bottom}]
put [lindex $allow_list 0] $core_left [expr {$core_top - $strip_height}] R180
put [lindex $allow_list 1] [expr {$core_left + $strip_width + $allow_channel}] [expr {$core_top - $strip_height}] MX
set column_end [lindex [edges [lindex $allow_list 1]] 2]

# The global placer may fill only half of the channel, so that the hold
# buffers of the SRAM inputs (about five an input) still fit there after the
# tree. Legalization ignores a soft blockage and can use all of it.
lassign [edges [lindex $allow_list 0]] left bottom right top
set channel [odb::dbBlockage_create [ord::get_db_block] [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round([lindex [edges [lindex $allow_list 1]] 0] * $dbu)}] [expr {round($top * $dbu)}]]
$channel setSoft
$channel setMaxDensity 50

# segment SRAM A across its channel from the allow-list column, moved by half
# a strap pitch so that no M5 strap runs along its east edge (PDN-0110)
lassign [edges [lindex $segments 0]] left bottom right top
set sram_height [expr {$top - $bottom}]
set sram_width [expr {$right - $left}]
put [lindex $segments 0] [expr {$column_end + $segment_channel + [dict get $m5_strap pitch] / 2}] [expr {$core_top - $sram_height}] R0

# The query registers east of the column take five to seven hold buffers an
# input after the tree too. With other logic packing this channel to 85%,
# legalization strung their chains out to 230 um and setup failed by 193 ps,
# so the global placer may fill only half of it as well.
lassign [edges [lindex $segments 0]] left bottom right top
set gap [odb::dbBlockage_create [ord::get_db_block] [expr {round($column_end * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($left * $dbu)}] [expr {round($top * $dbu)}]]
$gap setSoft
$gap setMaxDensity 50

# south band: connection table as two facing pairs, backs together in the
# middle. The row starts just east of the clock and test pins in the middle
# of the south edge, so that the clock input buffer and the ingress logic
# south of the allow-list column keep open ground to the middle band.
lassign [edges [lindex $conn_table 0]] left bottom right top
set table_width [expr {$right - $left}]
set table_left [expr {($core_left + $core_right) / 2 + $table_offset}]
put [lindex $conn_table 0] $table_left $core_bottom MY
put [lindex $conn_table 1] [expr {$table_left + $table_width + $table_channel}] $core_bottom R0
put [lindex $conn_table 2] [expr {$table_left + 2 * $table_width + $table_channel}] $core_bottom MY
put [lindex $conn_table 3] [expr {$table_left + 3 * $table_width + 2 * $table_channel}] $core_bottom R0

# Each channel of the table carries the pins of two SRAMs out of its north
# end. Run 20's first global route of the base left three gcells there one
# vertical track over, between ways 2 and 3, with the cells at 48% of the
# channel's top 8 um, so the global placer may fill the top 20 um of each
# channel only to 30%.
foreach {west east} {0 1 2 3} {
  set left [lindex [edges [lindex $conn_table $west]] 2]
  lassign [edges [lindex $conn_table $east]] right bottom east_right top
  set mouth [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round(($top - 20.0) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $mouth setSoft
  $mouth setMaxDensity 30
}

# segment SRAM B across its channel from the table
set table_end [lindex [edges [lindex $conn_table 3]] 2]
put [lindex $segments 1] [expr {$table_end + $segment_channel}] $core_bottom R0

# middle band: template SRAM with its back on the east edge
put $template [expr {$core_right - $sram_width}] [expr {($core_bottom + $core_top - $sram_height) / 2}] R0
