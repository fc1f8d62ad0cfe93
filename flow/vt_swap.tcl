source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# The last setup misses after the eco stage's full reroute, mended by
# threshold swaps alone on the routed database.
#
# The eco stage repairs with a margin on the extracted parasitics and then
# routes every net again, which moves the slack of a few paths: on run 17 its
# repair left +10.0 ps at the slow corner and the rerouted layout read
# -9.5 ps (one endpoint in the connection table). An ASAP7 cell has the same
# outline and pin shapes in each threshold flavour, so a swap between
# flavours keeps every wire valid and needs no routing. Any other move of the
# resizer (sizing, buffering, pin swaps, cloning) would change the wires and
# is left out; the stage fails if a swap changes a cell's outline or
# function, or if the fast corner's hold is broken by the swaps.

read_kit_corners
read_db $build/5_3_eco.odb
# the resizer wants wire resistance for its buffer checks, though it buffers
# nothing here
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_parasitics
set_dont_use $dont_use_cells

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_vt_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_vt_routed.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corner_slack $reports/vt_routed.txt routed

set vt_setup_margin 5
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global router follows each swap through its database callbacks, which
# crash (addDirtyNet) unless its incremental mode has been started; the swaps
# leave the detailed wires as they are.
global_route -start_incremental
repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -max_passes $repair_max_passes
global_route -end_incremental
report_corner_slack $reports/vt_swapped.txt swapped

# every changed cell keeps its function and outline
set swapped {}
set channel [open $reports/vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    close $channel
    utl::error FLW 131 "the threshold swaps added the cell $name"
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
    utl::error FLW 132 "$name changed from $old to $new, not a threshold swap"
  }
  puts $channel "$name $old -> $new"
  lappend swapped $name
}
if {[dict size $before] != [llength [$block getInsts]]} {
  close $channel
  utl::error FLW 133 "the threshold swaps removed cells"
}
close $channel
utl::info FLW 130 "[llength $swapped] cells swapped to a faster threshold flavour, see $reports/vt_swaps.txt"

set hold [lindex [corner_slack fast min] 0]
if {$hold < 0} {
  utl::error FLW 134 "hold at the fast corner is [format %.1f $hold] ps after the threshold swaps"
}

write_db $build/5_4_vt.odb
