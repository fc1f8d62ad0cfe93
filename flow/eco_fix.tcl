source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/hold_procs.tcl
source flow/router_violations.tcl
source flow/no_access.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# The hold misses and the router violations that the eco stage's full
# reroute leaves, mended on the routed database before the threshold swaps.
#
# The eco stage repairs hold with a margin on the parasitics of the old
# wires and then routes every net again. On run 18 its repair read +5.0 ps
# at the fast corner, and the rerouted layout read -2.7 ps at segment SRAM
# 1's write data and -0.4 to -0.7 ps at five flip-flops. The cells on each
# such hold path are swapped to a slower threshold flavour first: an ASAP7
# cell has the same outline and pins in each flavour, so every wire stays
# valid. An endpoint that the swaps leave short gets delay buffers, whose
# nets are routed again under the router retry (flow/route_retry.sh): a
# first version of this stage that buffered every endpoint stopped in the
# router's second pass with DRT-1231, on a scan-enable pin 50 um from any
# new buffer.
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
# an endpoint with less setup slack than this at the slow corner, in ps, is
# left to fail the stage's check rather than made a setup miss; a delay
# buffer (RVT BUFx2) costs it about 20 ps there. At 40 ps, run 20's final
# revision left u_scanner.replay_ctx[511] at -0.4 ps of hold with 36.9 ps
# of setup.
set setup_floor 30.0
set hold_rounds 4
# the setup at the slow corner that the fixes may lose, in ps: less than the
# threshold-swap stage's margin of 5 ps, whose swaps took run 18's eco
# database from -7.3 to +0.1 ps
set setup_loss 3.0
# the blockage around a violation's box, in um
set fix_margin 0.06
# How far a blockage along a macro's edge reaches past the violation's box,
# in um. On run 18 the M2 tracks above way 3's SRAM lie 27, 63 and 99 nm
# above its edge (36 nm pitch), and a via's M3 pad reaches 14 nm either side
# of its track. At 5 nm past the box the blockage missed the first track,
# and the router kept the violating via there, shorted to the blockage, for
# 20 iterations. At 45 nm it cut the second track's via pads, and the router
# left another net's via there shorted to it. At 60 nm it covers both
# tracks, and the third track's pads come 12 nm above it: the router reports
# those as spacing violations against the blockage alone, which are left out
# of the count.
set edge_reach 0.060
# the widest M3 spacing of the technology LEF (end of line), in um
set spacing_floor 0.025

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

set hold_pins [hold_endpoints $hold_target $setup_floor $channel]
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
  set insts {}
  foreach src [split [string trim $srcs]] {
    if {[regexp {^net:(.+)$} $src -> name]} { lappend nets $name }
    if {[regexp {^inst:(.+)$} $src -> name]} { lappend insts $name }
  }
  lappend violations [list $layer $x0 $y0 $x1 $y1 $nets $insts]
}
if {[llength $violations] != [regexp -all -line {^\s*violation type:} $text]} {
  close $channel
  utl::error FLW 152 "not every violation of $fix_drc_input was read"
}
puts $channel "[llength $violations] router violations in $fix_drc_input"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set swapped [hold_swap_rounds $hold_pins $hold_target $hold_rounds $channel]
# only swaps between flavours: the same cells, of the same function and size
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    close $channel
    utl::error FLW 154 "the hold swaps added the cell $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regexp {^(.*)_ASAP7_75t_\w+$} $old -> old_base
  regexp {^(.*)_ASAP7_75t_\w+$} $new -> new_base
  set old_master [[ord::get_db] findMaster $old]
  if {$old_base ne $new_base || [$old_master getWidth] != [[$inst getMaster] getWidth]
      || [$old_master getHeight] != [[$inst getMaster] getHeight]} {
    close $channel
    utl::error FLW 161 "$name changed from $old to $new, not a threshold swap"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  close $channel
  utl::error FLW 162 "the hold swaps removed cells"
}
utl::info FLW 163 "[dict size $swapped] cells swapped to a slower threshold flavour"
set reroute {}

# An endpoint that the swaps leave below the target gets delay buffers ahead
# of its pin, each placed at the endpoint's register, about hold_buffer_ps a
# buffer at the fast corner. On run 20's final revision the swaps left four
# of the ingress skid registers 1.2 to 3.8 ps short: each was fed from its
# input port through the port's RVT BUFx2 alone, with nothing left to swap,
# and clocked 41 ps after the clock's mean arrival at the fast corner by the
# eco stage's port clock buffer. The buffers' nets are routed with the
# violations' nets below.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_ps 8.0
set hold_buffer_max 3
set hold_buffers {}
foreach pin [dict keys $hold_pins] {
  foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $hold_target} {
      set count [expr {min($hold_buffer_max, int(ceil(($hold_target - $slack) / $hold_buffer_ps)))}]
      dict set hold_buffers $pin $count
      puts $channel [format "%s: %.1f ps of hold after the swaps, %d delay buffers" $pin $slack $count]
    }
  }
}
utl::info FLW 169 "[dict size $hold_buffers] endpoints below $hold_target ps of hold after the swaps get delay buffers"

# blockages around the violations, on their layers. The design has no
# obstruction of its own, so that every obstruction in the router's report
# is one of these.
set blockages {}
set tech [ord::get_db_tech]
if {[llength [$block getObstructions]]} {
  close $channel
  utl::error FLW 164 "the design has obstructions of its own"
}
# A violation against a macro's edge is blocked along that whole edge: with
# only its own box blocked, run 18's reroute put the same via 0.4 um along
# the same M2 track above the SRAM, with the same violation. Along the edge
# the blockage spans the macro's width only, and reaches edge_reach past the
# violation's box away from the macro: grown by fix_margin there, it came
# 12 nm from two via pads on the second track, and the router counted those
# against the blockage itself. Such violations against the blockage alone
# are left out of the stage's count (flow/router_violations.tcl).
foreach violation $violations {
  lassign $violation layer x0 y0 x1 y1 nets insts
  set box [list [expr {$x0 - $fix_margin}] [expr {$y0 - $fix_margin}] \
                [expr {$x1 + $fix_margin}] [expr {$y1 + $fix_margin}]]
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set edge [$inst getBBox]
    lassign [lmap v [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]] {expr {double($v) / $dbu}}] mx0 my0 mx1 my1
    if {abs($y0 - $my1) < 0.001} {
      # above the macro's top edge
      set box [list $mx0 [expr {$y0 - $fix_margin}] $mx1 [expr {$y1 + $edge_reach}]]
    } elseif {abs($y1 - $my0) < 0.001} {
      # below its bottom edge
      set box [list $mx0 [expr {$y0 - $edge_reach}] $mx1 [expr {$y1 + $fix_margin}]]
    } elseif {abs($x0 - $mx1) < 0.001} {
      # right of its right edge
      set box [list [expr {$x0 - $fix_margin}] $my0 [expr {$x1 + $edge_reach}] $my1]
    } elseif {abs($x1 - $mx0) < 0.001} {
      # left of its left edge
      set box [list [expr {$x0 - $edge_reach}] $my0 [expr {$x1 + $fix_margin}] $my1]
    }
  }
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                       {*}[lmap v $box {expr {round($v * $dbu)}}]]
  puts $channel "$layer blocked over $box um for $nets (violation $x0 $y0 $x1 $y1 um)"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      utl::error FLW 155 "no net $name in the design"
    }
    dict set reroute $name $net
  }
}
# The nets of pins on which an earlier try of this stage found no access
# point (flow/route_retry.sh) are routed again too. Run 20's final revision
# stopped so in the first iteration, on a scan-enable pin of the connection
# table's wait stage, 40% through the router's first pass.
foreach net [no_access_nets $channel] { dict set reroute [$net getName] $net }
# written out now, so that the report stands if the router stops
flush $channel
if {[dict size $reroute] || [dict size $hold_buffers]} {
  global_route -start_incremental
  set added {}
  if {[dict size $hold_buffers]} {
    set placed {}
    foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getPlacementStatus] }
    set index 0
    dict for {pin count} $hold_buffers {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      set box [$inst getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      for {set i 0} {$i < $count} {incr i} {
        # the resizer appends a number to the names given
        insert_buffer -net [get_nets -of_objects [get_pins $pin]] \
          -load_pins [get_pins $pin] -buffer_cell $hold_buffer_cell -location $location \
          -buffer_name hold_buffer_${index}_ -net_name hold_net_${index}_
        incr index
      }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $placed [$inst getName]]} { lappend added [$inst getName] }
    }
    set wanted [tcl::mathop::+ {*}[dict values $hold_buffers]]
    if {[llength $added] != $wanted} {
      close $channel
      utl::error FLW 170 "[llength $added] cells added for $wanted delay buffers"
    }
    # only the new buffers move
    dict for {name status} $placed {
      if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus LOCKED }
    }
    set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
    detailed_placement
    dict for {name status} $placed {
      if {$status eq "PLACED"} { [$block findInst $name] setPlacementStatus PLACED }
    }
    foreach name $added {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      puts $channel "$name [[$inst getMaster] getName] placed at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
      }
    }
    flush $channel
  }
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $channel "[dict size $reroute] nets routed again"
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
  set text [read $drc]
  close $drc
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edge [$inst getBBox]
    lappend macros [lmap v [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]] {expr {double($v) / $dbu}}]
  }
  if {[catch {sort_router_violations $text $macros $spacing_floor} sorted]} {
    close $channel
    utl::error FLW 165 "$reports/fix_drc.rpt: $sorted"
  }
  lassign $sorted left against_blockage
  foreach line $against_blockage { puts $channel "left out: $line" }
  puts $channel "$left router violations counted, [llength $against_blockage] against the blockages alone left out"
  flush $channel
  check_placement -verbose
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
}
close $channel
utl::info FLW 158 "[dict size $swapped] cells swapped and [dict size $reroute] nets routed again, see $reports/eco_fix.txt"

# checked on its own extraction: no hold miss, and setup no more than
# setup_loss worse than the input's, which the threshold swaps then mend. A
# net routed around a blockage takes a longer way: on run 18 the reroute
# above way 3's SRAM took setup at the slow corner from -7.3 to -8.2 ps
# (TNS -9.3 to -11.1 ps), and the stage's first check, with no loss
# allowed, stopped it.
write_db $build/5_3_fix_unchecked.odb
extract_routed_copy 5_3_fix_unchecked.odb 5_3_fix_routed.spef
load_routed_parasitics $build/5_3_fix_routed.spef
report_corner_slack $reports/fix_rerouted.txt rerouted
set setup [lindex [corner_slack slow max] 0]
set hold [lindex [corner_slack fast min] 0]
if {$hold < 0 || $setup < $setup_before - $setup_loss} {
  utl::error FLW 159 "hold [format %.1f $hold] ps at the fast corner and setup [format %.1f $setup] ps at the slow corner (input [format %.1f $setup_before] ps, [format %.1f $setup_loss] ps of loss allowed) after the fixes"
}
file rename -force $build/5_3_fix_unchecked.odb $build/5_3_fix.odb
