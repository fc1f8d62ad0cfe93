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
# flavours keeps every wire valid and needs no routing. Any other change
# would touch the wires; the stage fails if a swap changes a cell's outline
# or function, or if the fast corner's hold is broken by the swaps.

# The extractor reorders and re-encodes the wires that it reads: run 17's
# swapped database, extracted in this session, came out of finishing with
# 87 MB of wiring in its DEF against 218 MB, and the sign-off's drc found
# some 46,000 markers and its lvs 13 open nets. The parasitics therefore
# come from a session of their own.
# VT_INPUT names the routed database: the eco stage's, or its fixes'
# (flow/eco_fix.tcl) where the revision runs them.
set vt_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "5_3_eco.odb"}]
set ::env(EXTRACT_INPUT) $vt_input
set ::env(EXTRACT_OUTPUT) 5_4_vt_routed.spef
exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr

read_kit_corners
read_db $build/$vt_input
set_wire_parasitics
set_dont_use $dont_use_cells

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

source flow/vt_procs.tcl

swap_path_cells $vt_setup_margin 8 $reports/vt_rounds.txt
report_corner_slack $reports/vt_swapped.txt swapped

# every changed cell keeps its function and outline
set swapped [check_threshold_swaps $before $reports/vt_swaps.txt]
utl::info FLW 130 "[llength $swapped] cells swapped to a faster threshold flavour, see $reports/vt_swaps.txt"

set hold [lindex [corner_slack fast min] 0]
if {$hold < 0} {
  utl::error FLW 134 "hold at the fast corner is [format %.1f $hold] ps after the threshold swaps"
}

write_db $build/5_4_vt.odb
