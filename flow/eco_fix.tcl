source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# The hold misses and the router violations that the eco stage's full
# reroute leaves, mended on the routed database before the threshold swaps.
#
# The eco stage repairs hold with a margin on the parasitics of the old
# wires and then routes every net again. On run 18 its repair read +5.0 ps
# at the fast corner, and the rerouted layout read -2.7 ps at segment SRAM
# 1's write data and -0.4 to -0.7 ps at five flip-flops. Each such endpoint
# gets a delay buffer ahead of its pin, placed beside it.
#
# The router left one M3 spacing violation in each of run 18's routing and
# eco stages, at the top edge of connection-table way 3's SRAM: a via from
# M2 to M3 on the first M2 track above the macro, whose M3 pad came 13 nm
# from the macro's M3 obstruction. The box of each violation, grown by
# fix_margin, is blocked on its layer while the nets of the violation are
# routed again, and the blockages are taken off before the database is
# written. Every other wire stays as it is.

set fix_input 5_3_eco.odb
set fix_drc_input $reports/eco_drc.rpt
# endpoints below this hold slack at the fast corner, in ps
set hold_target 2.0
set hold_buffer_cell BUFx2_ASAP7_75t_R
# an endpoint with less setup slack than this at the slow corner, in ps, is
# left to fail the stage's check rather than made a setup miss
set setup_floor 40.0
# the blockage around a violation's box, in um
set fix_margin 0.06

proc extract_routed_copy {input output} {
  set ::env(EXTRACT_INPUT) $input
  set ::env(EXTRACT_OUTPUT) $output
  # a session of its own: the extractor re-encodes the wires that it reads
  exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
}

proc load_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_routed_copy $fix_input 5_3_fix_input.spef
read_kit_corners
read_db $build/$fix_input
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_parasitics
set_dont_use $dont_use_cells
load_routed_parasitics $build/5_3_fix_input.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corner_slack $reports/fix_input.txt routed
set setup_before [lindex [corner_slack slow max] 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $reports/eco_fix.txt w]

# hold endpoints: data pins of registers and macros below the target. The
# path ends of one search are gone after the next, so the pins and slacks
# are read before the setup of each is looked up.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
                    -group_path_count 1000 -endpoint_path_count 1] {
  dict set hold_ends [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
}
set hold_pins {}
dict for {pin hold_slack} $hold_ends {
  # a port has no instance
  if {![regexp {/} $pin]} {
    puts $channel "$pin left: a port"
    continue
  }
  set setup_slack inf
  foreach setup_end [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow] {
    set setup_slack [sta::time_sta_ui [$setup_end slack]]
  }
  if {$setup_slack < $setup_floor} {
    puts $channel "$pin left: hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps"
    continue
  }
  dict set hold_pins $pin [format "%.1f ps of hold, %.1f ps of setup" $hold_slack $setup_slack]
}
puts $channel "[dict size $hold_pins] endpoints below $hold_target ps of hold at the fast corner"
utl::info FLW 150 "[dict size $hold_pins] endpoints below $hold_target ps of hold at the fast corner"

# violations of the eco stage's router: layer, box and the nets among the sources
set violations {}
if {![file exists $fix_drc_input]} {
  close $channel
  utl::error FLW 151 "$fix_drc_input is missing"
}
set drc [open $fix_drc_input]
set text [read $drc]
close $drc
foreach {- srcs x0 y0 x1 y1 layer} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set nets {}
  foreach src [split [string trim $srcs]] {
    if {[regexp {^net:(.+)$} $src -> name]} { lappend nets $name }
  }
  lappend violations [list $layer $x0 $y0 $x1 $y1 $nets]
}
if {[llength $violations] != [regexp -all -line {^\s*violation type:} $text]} {
  close $channel
  utl::error FLW 152 "not every violation of $fix_drc_input was read"
}
puts $channel "[llength $violations] router violations in $fix_drc_input"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
set reroute {}
global_route -start_incremental
set index 0
dict for {pin slack} $hold_pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} {
    close $channel
    utl::error FLW 153 "no instance for the hold endpoint $pin"
  }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL"} {
    close $channel
    utl::error FLW 153 "no pin $mterm on $inst_name"
  }
  # at the pin; placement then takes the nearest free site
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins [get_pins $pin] -location $location \
    -buffer_name hold_fix_${index}_ -net_name hold_fix_net_${index}_
  puts $channel "$pin: $slack, $hold_buffer_cell inserted at $location um"
  incr index
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added] != [dict size $hold_pins]} {
  close $channel
  utl::error FLW 154 "[llength $added] cells added for [dict size $hold_pins] hold endpoints"
}
dict for {name status} $before {
  if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus LOCKED }
}
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
dict for {name status} $before {
  if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus PLACED }
}
foreach buffer $added {
  set inst [$block findInst $buffer]
  set box [$inst getBBox]
  puts $channel "$buffer placed at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
  }
}

# blockages around the violations, on their layers
set blockages {}
set tech [ord::get_db_tech]
foreach violation $violations {
  lassign $violation layer x0 y0 x1 y1 nets
  set box [lmap v [list [expr {$x0 - $fix_margin}] [expr {$y0 - $fix_margin}] \
                        [expr {$x1 + $fix_margin}] [expr {$y1 + $fix_margin}]] {expr {round($v * $dbu)}}]
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
  puts $channel "$layer blocked over $x0 $y0 $x1 $y1 um, grown by $fix_margin um, for $nets"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      utl::error FLW 155 "no net $name in the design"
    }
    dict set reroute $name $net
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $channel "[dict size $reroute] nets routed again"
# written out now, so that the report stands if the router stops
flush $channel
global_route -end_incremental

# The routing and its checks follow the slew-buffer stage's. They are not
# shared through one procedure, since moving them out of
# flow/slew_reroute.tcl would change the stamp of the base revision's
# signed-off slew-buffer stage.
source flow/route_steps.tcl
detailed_route -single_step_dr -output_drc $reports/fix_drc.rpt -verbose 1
route_in_steps 20 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set drc [open $reports/fix_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
check_placement -verbose
check_supplies
if {![design_is_routed -verbose]} {
  close $channel
  write_db $build/5_3_fix_failed.odb
  utl::error FLW 156 "nets are left unrouted after the fixes"
}
if {$left} {
  close $channel
  write_db $build/5_3_fix_failed.odb
  utl::error FLW 157 "$left router violations after the fixes, see $reports/fix_drc.rpt"
}
close $channel
utl::info FLW 158 "[llength $added] hold buffers and [llength $blockages] blockages, see $reports/eco_fix.txt"

# checked on its own extraction: no hold miss, and setup no worse than the
# input's, which the threshold swaps then mend
write_db $build/5_3_fix_unchecked.odb
extract_routed_copy 5_3_fix_unchecked.odb 5_3_fix_routed.spef
load_routed_parasitics $build/5_3_fix_routed.spef
report_corner_slack $reports/fix_rerouted.txt rerouted
set setup [lindex [corner_slack slow max] 0]
set hold [lindex [corner_slack fast min] 0]
if {$hold < 0 || $setup < $setup_before - 0.05} {
  utl::error FLW 159 "hold [format %.1f $hold] ps at the fast corner and setup [format %.1f $setup] ps at the slow corner (input [format %.1f $setup_before] ps) after the fixes"
}
file rename -force $build/5_3_fix_unchecked.odb $build/5_3_fix.odb
