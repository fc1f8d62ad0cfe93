source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_kit
read_db $build/2_floorplan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_parasitics
read_constraints constraints/func.sdc
set_dont_use $dont_use_cells
# a flow limit, so that the reset and enable trees are buffered
set_max_fanout $max_fanout [current_design]

# Synthesis buffers go, so that timing-driven placement does not move and
# resize them on every pass, and the ports get their own buffers. Inputs under
# case analysis are skipped by buffer_ports but switch in the shift mode.
remove_buffers
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell $buffer_cell -buffer_name input_$port
}

global_placement -timing_driven -density $place_density -pad_left $place_pad_sites -pad_right $place_pad_sites

# legalized, so that taps and keep-outs can be judged on this database too
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies global
check_constrained $build/reports/global_place_check_setup.txt
report_tns > $build/reports/global_place_timing.txt
report_wns >> $build/reports/global_place_timing.txt

write_db $build/3_1_global_place.odb
