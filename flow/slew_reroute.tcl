source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/electrical.tcl
source flow/vt_procs.tcl
source flow/no_access.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# The last slew misses on the routed database, mended by a buffer on the
# route of each net that is over the limit, and the long nets of setup
# misses, split by a buffer in the same way.
#
# The eco stage sizes the drivers of nets near the slew limit and then routes
# every net again, and a net that the reroute takes round a congested patch
# comes out longer than any estimate: on run 17 the scanner's
# u_scanner.u_match.byte_nibble[49], whose driver and flip-flop stand 27 um
# apart in one row, was routed over 183 um (its global route went 56 um
# north and back), and the sign-off's electrical check read 396.6 ps of slew
# at the flip-flop at the slow corner against a limit of 320 ps. The largest
# XOR2 in SLVT still gave 332.5 ps, since the wire's own resistance makes the
# slew. Each such net gets a buffer at the point of its global route that is
# farthest from both ends, so that each half carries about half the wire.
# Only the new buffers move; the two halves are routed again globally and in
# detail, and every other wire stays as it is.

set slew_limit 320.0
# nets whose load pins are within this many percent of the limit
set slew_margin 3
set slew_buffer_cell BUFx4_ASAP7_75t_SL
# Long nets on setup misses get a buffer on their route too. The eco stage's
# repair times the nets that it makes on pin loads alone (EST-0027), and on
# run 20's final revision the reroute left segment store A's write data
# 104.4 ps short, behind LVT BUFx3 buffers that drove 24 to 39 fF over about
# 160 um of wire, and an OA21x2 ahead of them drove 32.5 fF of a detoured
# net (69 ps of wire delay). A net on the worst path of a setup miss at the
# slow corner whose pins, or whose global route's guides, span more than
# setup_net_span um (half-perimeter), and whose driver is no macro, gets a
# setup_buffer_cell at the same split point as a slew net; at most
# setup_net_count nets, from the worst endpoint on.
#
# The count is 0, so no such net is split. On run 20's final revision the
# stage split 110 nets this way, and its extraction read -296.4 ps of setup
# at the slow corner (337 endpoints, TNS -26.0 ns) against -92.8 ps before
# it: 111 of its 119 buffers on nets lay on failing paths. The halves were
# routed afresh, with M2 and M3 in the guides of several, and a net of
# several loads kept most of its span on one side of the buffer (net28404,
# five loads: its guides behind the buffer add up to about 300 um).
set setup_net_span 80.0
set setup_net_count 0
set setup_buffer_cell BUFx12f_ASAP7_75t_SL
# A macro whose inputs miss setup at the slow corner gets delay cells ahead
# of its own clock buffer (the tree gives each SRAM clock pin a BUFx8 fed
# from a leaf net), as the useful skew at global route gives registers. On
# run 20's final revision segment store A was clocked 67 ps ahead of the
# scanner registers that launch its write data, behind five trim cells,
# while its read data had 247 ps of setup and its inputs 40.1 ps of hold at
# the fast corner. The cells are as many as the miss needs at
# macro_delay_gain ps a cell at the slow corner, and as leave its inputs
# macro_hold_target ps of hold at macro_delay_fast ps a cell at the fast
# corner and its outputs macro_launch_floor ps of setup at macro_delay_slow
# ps a cell, at most macro_delay_max.
set macro_delay_cell BUFx2_ASAP7_75t_SL
set macro_delay_gain 18.0
set macro_delay_slow 25.0
set macro_delay_fast 15.0
set macro_hold_target 5.0
set macro_launch_floor 30.0
set macro_delay_max 4
# Setup that the buffers and the reroute cost is mended by threshold swaps
# up to this slack at the slow corner, in ps: on run 18 the ten buffers left
# -0.6 ps, and the stage's check stopped it.
set slew_setup_margin 3
# The capturing registers of register-to-register setup misses get delay
# cells ahead of their clock pins by the rules of the useful skew at global
# route (flow/useful_skew.tcl: one cell for each clock net a round, within
# the latest register's clock, the data input's hold and the register's own
# paths), its rounds timed on the extraction with the new nets unwired. On
# run 20's base the threshold swaps left -24.5 ps with no long net on the
# misses' paths and nothing left to swap: its three misses, at the
# responder's digit words, were captured behind two of the global route's
# delay cells, 16.3 ps before the latest register (369.0 ps), so that a
# third cell of about 19 ps came past it. Here a capture may reach
# skew_late_ps past the latest register; the tree's insertion delay stays
# below the plan's 400 ps.
source flow/useful_skew.tcl
set skew_late_ps 5.0
rename skew_latest_register skew_latest_tree_register
proc skew_latest_register {} {
  return [expr {[skew_latest_tree_register] + $::skew_late_ps}]
}

# The launching registers of the setup misses that the capturing registers'
# swaps leave go to the SLVT flavour too, for a shorter clock-to-output; the
# stage's check holds the hold of their other paths at the fast corner.
proc swap_launch_registers {rounds report} {
  set channel [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [lindex [corner_slack slow max] 0]
    if {$wns >= 0} break
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max 0] {
      set start [get_property $path_end startpoint]
      if {![regexp {^(.*)/[^/]+$} [get_full_name $start] -> name]} continue
      dict set names $name 1
    }
    set swapped 0
    foreach name [dict keys $names] {
      set cell [get_name [get_lib_cells -of_objects [get_cells $name]]]
      if {![regexp {^((DFF|SDF)\w*)_ASAP7_75t_(L|R)$} $cell -> base]} continue
      set faster ${base}_ASAP7_75t_SL
      if {[get_lib_cells -quiet */$faster] eq ""} continue
      replace_cell [get_cells $name] $faster
      puts $channel "$name $cell -> $faster"
      incr swapped
    }
    set line "launching register round $round: worst slack [format %.1f $wns] ps, $swapped registers swapped"
    puts $channel $line
    utl::info FLW 174 $line
    if {!$swapped} break
  }
  close $channel
}

# The parasitics come from an extraction in a session of its own, since the
# extractor reorders and re-encodes the wires that it reads (flow/vt_swap.tcl).
proc extract_in_own_session {input output} {
  set ::env(EXTRACT_INPUT) $input
  set ::env(EXTRACT_OUTPUT) $output
  exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
}
extract_in_own_session 5_4_vt.odb 5_5_slew_input.spef

read_kit_corners
read_db $build/5_4_vt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_parasitics
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_5_slew_input.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corner_slack $reports/slew_input.txt routed

# load pins over limit_scale times the limit, with the test ports free
proc slew_pins_over_limit {limit_scale report} {
  global slew_limit
  unset_case_analysis [test_ports]
  set_max_transition [expr {$slew_limit * $limit_scale}] [current_design]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set_max_transition $slew_limit [current_design]
  set_case_analysis 0 [test_ports]
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $channel
  return [dict keys $pins]
}

# the database's net of a load pin as the timing reports print it, or ""
# for a clock net, a port's net and a pin that the database does not hold
proc slew_pin_net {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm]} { return "" }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} { return "" }
  return $net
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the centre of the global-route guide box that is farthest from the driver
# and from the nearest load, in database units
proc split_point {net} {
  set driver [iterm_point [$net getFirstOutput]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [iterm_point $iterm] }
  }
  set best {}
  set best_distance -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
    foreach load $loads {
      set to_load [expr {abs($x - [lindex $load 0]) + abs($y - [lindex $load 1])}]
      if {$to_load < $distance} { set distance $to_load }
    }
    if {$distance > $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

set pins [slew_pins_over_limit [expr {1.0 - $slew_margin / 100.0}] $reports/slew_pins.txt]
set nets {}
set channel [open $reports/slew_reroute.txt w]
foreach pin_name $pins {
  set net [slew_pin_net $pin_name]
  if {$net eq ""} {
    puts $channel "$pin_name left: on a clock net, a port's net or not found"
    continue
  }
  dict set nets [$net getName] $net
}
puts $channel "[llength $pins] load pins within $slew_margin% of the slew limit on [dict size $nets] nets"
utl::info FLW 140 "[llength $pins] load pins within $slew_margin% of the slew limit on [dict size $nets] nets"

# the long nets of the worst path to each setup miss, read before any other
# search
set setup_nets {}
set path_nets {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 \
                    -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  foreach pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    if {![$iterm isOutputSignal]} continue
    lappend path_nets [list [$iterm getNet] $slack [[$iterm getInst] getName]]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach item $path_nets {
  lassign $item net slack driver
  if {[dict size $setup_nets] >= $setup_net_count} break
  if {$net eq "NULL" || [dict exists $nets [$net getName]] || [dict exists $setup_nets [$net getName]]} continue
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
  if {[[[[$net getFirstOutput] getInst] getMaster] isBlock]} continue
  set box [$net getTermBBox]
  set span [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
  # the half-perimeter of its global route's guides
  set guides [$net getGuides]
  set length 0.0
  if {[llength $guides]} {
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach guide $guides {
      set gbox [$guide getBox]
      set x0 [expr {min($x0, [$gbox xMin])}]
      set y0 [expr {min($y0, [$gbox yMin])}]
      set x1 [expr {max($x1, [$gbox xMax])}]
      set y1 [expr {max($y1, [$gbox yMax])}]
    }
    set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  }
  if {$span <= $setup_net_span && $length <= $setup_net_span} continue
  dict set setup_nets [$net getName] $net
  puts $channel [format "%s: on a path of %.1f ps from %s, pins over %.1f um, route over %.1f um" [$net getName] $slack $driver $span $length]
}
puts $channel "[dict size $setup_nets] nets over $setup_net_span um on the worst paths of setup misses"
utl::info FLW 168 "[dict size $setup_nets] nets over $setup_net_span um on the worst paths of setup misses"
# the macros' delay cells: a dict of the macro's clock buffer input pin to
# the number of cells
proc worst_slack {path_ends} {
  set worst inf
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
set macro_delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_iterm $iterm }
  }
  if {$clock_iterm eq ""} {
    close $channel
    utl::error FLW 171 "macro $name has no clock pin on a clock net"
  }
  set sta_inst [get_cells [string map {\\[ [ \\] ]} $name]]
  set inputs [get_pins -of_objects $sta_inst -filter "direction == input"]
  set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
  set capture_setup [worst_slack [find_timing_paths -to $inputs -path_delay max -scenes slow]]
  if {$capture_setup >= 0} continue
  set capture_hold [worst_slack [find_timing_paths -to $inputs -path_delay min -scenes fast]]
  set launch_setup [worst_slack [find_timing_paths -through $outputs -path_delay max -scenes slow]]
  set driver [[$clock_iterm getNet] getFirstOutput]
  set buffer [$driver getInst]
  set count [expr {min($macro_delay_max, int(ceil(-$capture_setup / $macro_delay_gain)),
                       int(floor(($capture_hold - $macro_hold_target) / $macro_delay_fast)),
                       int(floor(($launch_setup - $macro_launch_floor) / $macro_delay_slow)))}]
  set text [format "macro %s: inputs %.1f ps of setup and %.1f ps of hold, outputs %.1f ps of setup" \
              $name $capture_setup $capture_hold $launch_setup]
  if {[[$buffer getMaster] isBlock] || [llength [[$clock_iterm getNet] getITerms]] != 2} {
    puts $channel "$text, left: its clock pin has no clock buffer of its own"
    continue
  }
  if {$count < 1} {
    puts $channel "$text, left: no delay cell fits"
    continue
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set buffer_input "[$buffer getName]/[[$iterm getMTerm] getName]" }
  }
  dict set macro_delays $buffer_input $count
  puts $channel "$text, $count delay cells ahead of $buffer_input"
}
utl::info FLW 172 "[tcl::mathop::+ 0 {*}[dict values $macro_delays]] delay cells ahead of [dict size $macro_delays] macro clock buffers"

set buffer_cells {}
dict for {name net} $nets { dict set buffer_cells $name $slew_buffer_cell }
dict for {name net} $setup_nets {
  dict set nets $name $net
  dict set buffer_cells $name $setup_buffer_cell
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
set macro_cells [tcl::mathop::+ 0 {*}[dict values $macro_delays]]
set skew_cells 0
set skew_first [skew_candidates $channel 1]
if {[dict size $nets] || $macro_cells || [dict size $skew_first]} {
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
  global_route -start_incremental
  set index 0
  dict for {name net} $nets {
    set point [split_point $net]
    if {$point eq ""} {
      close $channel
      utl::error FLW 141 "$name has no global route to place a buffer on"
    }
    lassign $point x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # the resizer appends a number to the names given
    set cell [dict get $buffer_cells $name]
    insert_buffer -net [get_nets [string map {\\[ [ \\] ]} $name]] -buffer_cell $cell \
      -location $location -buffer_name slew_buffer_${index}_ -net_name slew_net_${index}_
    puts $channel "$name: $cell inserted at $location um"
    incr index
  }
  set index 0
  dict for {pin count} $macro_delays {
    set buffer [$block findInst [lindex [regexp -inline {^(.*)/[^/]+$} $pin] 1]]
    lassign [$buffer getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -buffer_cell $macro_delay_cell -location $location \
        -buffer_name macro_clock_delay_${index}_ -net_name macro_clock_net_${index}_
      incr index
    }
    puts $channel "$pin: $count $macro_delay_cell inserted at $location um"
  }
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    if {$round == 1} {
      set candidates $skew_first
    } else {
      set candidates [skew_candidates $channel $round]
    }
    set groups {}
    dict for {capture item} $candidates {
      lassign $item pin text
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      puts $channel "round $round delayed: $text"
    }
    dict for {net_name pins} $groups {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set location [list [expr {$x / double($dbu) / [llength $pins]}] [expr {$y / double($dbu) / [llength $pins]}]]
      insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name register_clock_delay_${skew_cells}_ -net_name register_clock_net_${skew_cells}_
      incr skew_cells
      puts $channel "round $round: delay cell ahead of [llength $pins] registers of $net_name"
    }
    utl::info FLW 173 "useful skew round $round: [dict size $groups] delay cells ahead of [dict size $candidates] registers"
    if {![dict size $groups]} break
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
  }
  if {[llength $added] != [dict size $nets] + $macro_cells + $skew_cells} {
    close $channel
    utl::error FLW 147 "[llength $added] cells added for [dict size $nets] nets, $macro_cells macro delay cells and $skew_cells register delay cells"
  }
  # only the new buffers move
  dict for {name status} $before {
    if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus LOCKED }
  }
  set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
  detailed_placement
  dict for {name status} $before {
    if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus PLACED }
  }
  # the wires of every net on a new buffer are routed again
  foreach buffer $added {
    set inst [$block findInst $buffer]
    set box [$inst getBBox]
    puts $channel "$buffer placed at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  # pins on which an earlier try of this stage found no access point
  foreach net [no_access_nets $channel] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  source flow/route_steps.tcl
  detailed_route -single_step_dr -output_drc $reports/slew_drc.rpt -verbose 1
  route_in_steps 20 1
  set drc [open $reports/slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  check_placement -verbose
  check_supplies
  if {![design_is_routed -verbose]} {
    close $channel
    write_db $build/5_5_slew_failed.odb
    utl::error FLW 142 "nets are left unrouted after the slew buffers"
  }
  if {$violations} {
    close $channel
    write_db $build/5_5_slew_failed.odb
    utl::error FLW 143 "$violations router violations after the slew buffers, see $reports/slew_drc.rpt"
  }
}
close $channel
utl::info FLW 144 "[llength $added] slew buffers, see $reports/slew_reroute.txt"

# The database is checked on its own extraction before it takes the stage's
# name: no load pin over the limit, no setup or hold miss once the threshold
# swaps below have mended setup.
write_db $build/5_5_slew_unchecked.odb
extract_in_own_session 5_5_slew_unchecked.odb 5_5_slew_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_5_slew_routed.spef
}
report_corner_slack $reports/slew_rerouted.txt rerouted
set left [slew_pins_over_limit 1.0 $reports/slew_pins_left.txt]
if {[llength $left]} {
  utl::error FLW 145 "[llength $left] load pins over the slew limit after the slew buffers, see $reports/slew_pins_left.txt"
}
# a setup miss is mended by threshold swaps, which keep every wire
if {[lindex [corner_slack slow max] 0] < 0} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  swap_path_cells $slew_setup_margin 8 $reports/slew_vt_rounds.txt
  swap_capture_registers 4 $reports/slew_vt_registers.txt
  swap_launch_registers 4 $reports/slew_vt_launch.txt
  set swapped [check_threshold_swaps $masters $reports/slew_vt_swaps.txt]
  utl::info FLW 166 "[llength $swapped] cells swapped to a faster threshold flavour after the slew buffers, see $reports/slew_vt_swaps.txt"
  report_corner_slack $reports/slew_swapped.txt swapped
  write_db $build/5_5_slew_unchecked.odb
}
set setup [lindex [corner_slack slow max] 0]
set hold [lindex [corner_slack fast min] 0]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 146 "setup [format %.1f $setup] ps at the slow corner and hold [format %.1f $hold] ps at the fast corner after the slew buffers"
}
file rename -force $build/5_5_slew_unchecked.odb $build/5_5_slew.odb
