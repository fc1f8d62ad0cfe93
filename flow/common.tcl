proc read_kit {} {
  global tech_lef vt_flavours
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_flavours] { read_lef $lef }
  foreach lib [concat [slow_libs $vt_flavours] [macro_libs]] { read_liberty $lib }
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock nets run on M5 and above, so the platform's clock estimate is too pessimistic
  set_wire_rc -clock -layer M5
}

# An SDC object that matches nothing only warns in OpenSTA. Any STA warning
# while the constraints are read stops the flow instead.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc: [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
}

proc check_constrained {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  set channel [open $report w]
  puts $channel $output
  close $channel
  if {$output ne ""} {
    utl::error FLW 3 "check_setup is not clean, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set failures 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::warn FLW 10 "$name is not fixed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 11 "$name lies outside the core"
      incr failures
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin [$iterm getBBox]; break }
    }
    # a turned SRAM's M4 pins face north or south, where the router finds
    # no access point
    set upright [expr {[$inst getOrient] in {R0 R180 MX MY}}]
    if {!$upright} {
      utl::warn FLW 15 "$name is turned ([$inst getOrient]), so its pins cannot be reached"
      incr failures
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer [expr {$upright ? "M4" : "M5"}]]]
    set tracks [expr {$upright ? [$grid getGridY] : [$grid getGridX]}]
    set center [expr {$upright ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {($center - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0])} {
      utl::warn FLW 12 "$name has its pins off the routing tracks"
      incr failures
    }
    foreach other $macros {
      if {$other eq $inst || [string compare $name [$other getName]] > 0} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        utl::warn FLW 13 "$name overlaps [$other getName]"
        incr failures
      }
    }
  }
  if {[llength $macros] != 9} {
    utl::warn FLW 14 "[llength $macros] macros found, 9 expected"
    incr failures
  }
  if {$failures} {
    utl::error FLW 4 "$failures illegal macro placements"
  }
}

# Every supply pin must be on VDD or VSS: the pins that the masters in use
# declare are counted against the pins that the two nets hold.
proc check_supplies {{stage placed}} {
  global_connect
  set block [ord::get_db_block]
  set uses {}
  foreach inst [$block getInsts] {
    dict incr uses [[$inst getMaster] getName]
  }
  set expected {POWER 0 GROUND 0}
  dict for {name count} $uses {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} { dict incr expected $type $count }
    }
  }
  foreach {type net} {POWER VDD GROUND VSS} {
    set found [llength [[$block findNet $net] getITerms]]
    if {$found != [dict get $expected $type]} {
      utl::error FLW 5 "$net holds $found of the [dict get $expected $type] $type pins"
    }
  }

  # The grid alone is traced at the floorplan, where cells have no place yet.
  # Global placement changes no supply shape, so it only counts the pins.
  if {$stage eq "global"} return
  set flags [expr {$stage eq "placed" ? "" : "-floorplanning"}]
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$flags]} {
      utl::error FLW 6 "$net has unconnected parts"
    }
  }
}
