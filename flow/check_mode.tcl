source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set_thread_count $threads

read_kit
read_db $build/2_floorplan.odb
set_wire_parasitics
read_constraints constraints/$mode.sdc
check_constrained $build/reports/floorplan_check_setup_$mode.txt
