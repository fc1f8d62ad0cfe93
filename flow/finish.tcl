source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

read_kit_corners
# the repaired database after its threshold swaps and slew buffers, or another
# that FINISH_INPUT names
read_db $build/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_5_slew.odb"}]

# Plain fillers only, in every threshold flavour, since the filler placer
# matches a gap's implant to its neighbours. The decap cells carry M1 shapes
# of their own, which could break spacing to the router's wires once routing
# is done.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# ASAP7 has one set of extraction rules, so the slow and the fast corner
# get the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
  read_spef -corner $corner $build/6_final_$corner.spef
}

# constraints with the reference pins of this layout
set ::clock_tree_built 1
read_constraints constraints/func.sdc

report_corner_slack $reports/final_timing.txt final
report_corner_paths $reports/final_worst_paths.txt
report_design_area
