source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/vt_procs.tcl
source flow/hold_procs.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# The last clock-slew misses on the routed database, mended by sizing up the
# clock buffer that drives each register clock pin over the bound.
#
# Sign-off holds registers' clock pins to 60 ps of slew at the typical
# corner, which no stage of the flow times. On run 19 the tree stage's leaf
# trim had left clktrim_14, a BUFx2 in SLVT, driving 24 flip-flops of the
# scanner and the timebase over 17.7 fF, and the sign-off's clocks check read
# 65.1 ps at those pins. A BUFx3 in its place gave 45.1 ps in a trial on the
# finished layout, and the pins' clock came 9.3 ps earlier at the typical
# corner. Each driver goes up in its own threshold flavour by as many drive
# steps as its worst pin needs (next_step below); it alone moves, the wires
# of its nets are routed again, and every other wire stays as it is.

set clock_slew_limit 60.0
# pins within this many percent of the limit
set clock_slew_margin 5
set clock_buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# The sized buffers' registers take their clock earlier, so the hold paths
# that they launch lose that much. In the trial above, sizing clktrim_14 and
# clktrim_19 took the scan path from u_timebase.tick_count[22] to
# tick_count[21]/SI, whose capturing register sits on another clock net, from
# +5.2 to -1.7 ps at the fast corner. Endpoints below hold_target at the fast
# corner get the cells of their worst hold path, the launching register's
# included, in the next slower flavour (flow/hold_procs.tcl, as in the eco
# fixes): every wire stays valid. An endpoint with less setup than
# setup_floor at the slow corner is left to fail the stage's check.
set hold_target 1.0
set setup_floor 40.0
set hold_rounds 4

proc extract_in_own_session {input output} {
  set ::env(EXTRACT_INPUT) $input
  set ::env(EXTRACT_OUTPUT) $output
  exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
}

# the typical corner's pins over bound, read in a session of their own
proc pins_over {db spef bound list} {
  set ::env(CLOCK_SLEW_DB) $db
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_BOUND) $bound
  set ::env(CLOCK_SLEW_LIST) $list
  exec openroad -no_init -exit flow/clock_slew_pins.tcl >@ stdout 2>@ stderr
  set pins {}
  set channel [open $::env(BUILD)/$list]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      close $channel
      utl::error FLW 174 "unparsed line in $list: $line"
    }
    lappend pins $line
  }
  close $channel
  return $pins
}

# The smallest step up whose drive is at least (slew / bound)^2 times the
# old one: on run 20's base one step, BUFx2 to BUFx3 (1.5 times the drive),
# took the pins of clktrim_2 and clktrim_55, each driving one register over a
# long wire, only from 125.8 to 103.3 ps and from 77.3 to 62.3 ps, the slew
# falling as about the square root of the drive.
proc next_step {master slew bound} {
  global clock_buffer_steps
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} { return "" }
  set index [lsearch -exact $clock_buffer_steps $base]
  if {$index < 0 || ![regexp {^BUFx(\d+)} $base -> drive]} { return "" }
  set wanted [expr {$drive * ($slew / $bound) * ($slew / $bound)}]
  foreach step [lrange $clock_buffer_steps [expr {$index + 1}] end] {
    regexp {^BUFx(\d+)} $step -> step_drive
    if {$step_drive >= $wanted} { return ${step}_ASAP7_75t_$flavour }
  }
  return [lindex $clock_buffer_steps end]_ASAP7_75t_$flavour
}

extract_in_own_session 5_5_slew.odb 5_6_clock_input.spef
set bound [expr {$clock_slew_limit * (1.0 - $clock_slew_margin / 100.0)}]
set pins [pins_over 5_5_slew.odb 5_6_clock_input.spef $bound reports/clock_slew_pins.txt]

read_kit_corners
read_db $build/5_5_slew.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_parasitics
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_6_clock_input.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corner_slack $reports/clock_slew_input.txt routed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drivers {}
foreach line $pins {
  lassign $line pin slew inst master
  dict lappend drivers $inst $slew
}
set channel [open $reports/clock_slew.txt w]
puts $channel "[llength $pins] register clock pins over $bound ps at the typical corner, on [dict size $drivers] drivers"
utl::info FLW 175 "[llength $pins] register clock pins over $bound ps at the typical corner, on [dict size $drivers] drivers"

if {[dict size $drivers]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  }
  global_route -start_incremental
  set sized {}
  dict for {name slews} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $channel
      utl::error FLW 176 "no instance $name in the database"
    }
    set old [[$inst getMaster] getName]
    set new [next_step $old [lindex [lsort -real -decreasing $slews] 0] $bound]
    if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} {
      close $channel
      utl::error FLW 177 "$name ($old) drives [llength $slews] clock pins over the bound and has no larger buffer"
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $new
    puts $channel "$name: $old -> $new, [llength $slews] pins up to [lindex [lsort -real -decreasing $slews] 0] ps"
    lappend sized $name
  }
  # only the sized buffers move
  dict for {name entry} $before {
    if {[lindex $entry 0] eq "PLACED" && $name ni $sized} { [$block findInst $name] setPlacementStatus LOCKED }
  }
  set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
  detailed_placement
  dict for {name entry} $before {
    if {[lindex $entry 0] eq "PLACED" && $name ni $sized} { [$block findInst $name] setPlacementStatus PLACED }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1] && [$inst getName] ni $sized} { incr moved }
  }
  if {$moved} {
    close $channel
    utl::error FLW 178 "$moved cells other than the sized buffers moved"
  }
  # the wires of every net on a sized buffer are routed again
  foreach name $sized {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel "$name placed at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental

  source flow/route_steps.tcl
  detailed_route -single_step_dr -output_drc $reports/clock_slew_drc.rpt -verbose 1
  route_in_steps 20 1
  set drc [open $reports/clock_slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  check_placement -verbose
  check_supplies
  if {![design_is_routed -verbose]} {
    close $channel
    write_db $build/5_6_clock_failed.odb
    utl::error FLW 179 "nets are left unrouted after the clock buffers were sized"
  }
  if {$violations} {
    close $channel
    write_db $build/5_6_clock_failed.odb
    utl::error FLW 180 "$violations router violations after the clock buffers were sized, see $reports/clock_slew_drc.rpt"
  }
}
close $channel

# The database is checked on its own extraction before it takes the stage's
# name: no register clock pin over the limit at the typical corner, and no
# setup miss at the slow corner or hold miss at the fast one.
write_db $build/5_6_clock_unchecked.odb
extract_in_own_session 5_6_clock_unchecked.odb 5_6_clock_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_6_clock_routed.spef
}
report_corner_slack $reports/clock_slew_routed.txt resized
if {[lindex [corner_slack fast min] 0] < $hold_target} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set hold_channel [open $reports/clock_slew_hold.txt w]
  set hold_pins [hold_endpoints $hold_target $setup_floor $hold_channel]
  puts $hold_channel "[dict size $hold_pins] endpoints below $hold_target ps of hold at the fast corner"
  utl::info FLW 184 "[dict size $hold_pins] endpoints below $hold_target ps of hold at the fast corner"
  hold_swap_rounds $hold_pins $hold_target $hold_rounds $hold_channel
  close $hold_channel
  # only swaps between flavours: the same cells, of the same function and size
  set swapped [check_threshold_swaps $masters $reports/clock_slew_hold_swaps.txt]
  utl::info FLW 185 "[llength $swapped] cells swapped to a slower threshold flavour for hold, see $reports/clock_slew_hold_swaps.txt"
  report_corner_slack $reports/clock_slew_swapped.txt swapped
  write_db $build/5_6_clock_unchecked.odb
}
set left [pins_over 5_6_clock_unchecked.odb 5_6_clock_routed.spef $clock_slew_limit reports/clock_slew_left.txt]
if {[llength $left]} {
  utl::error FLW 181 "[llength $left] register clock pins over $clock_slew_limit ps at the typical corner after sizing, see $reports/clock_slew_left.txt"
}
set setup [lindex [corner_slack slow max] 0]
set hold [lindex [corner_slack fast min] 0]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 182 "setup [format %.1f $setup] ps at the slow corner and hold [format %.1f $hold] ps at the fast corner after the clock buffers were sized"
}
file rename -force $build/5_6_clock_unchecked.odb $build/5_6_clock.odb
