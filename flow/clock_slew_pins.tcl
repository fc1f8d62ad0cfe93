# Registers' clock pins near the clock-slew limit at the typical corner, in a
# session of its own with the typical libraries alone (flow/clock_slew.tcl).
# CLOCK_SLEW_DB and CLOCK_SLEW_SPEF name the database and its extraction in
# the build folder, CLOCK_SLEW_BOUND the slew in ps above which a pin is
# listed, and CLOCK_SLEW_LIST the file that gets one line a pin:
# pin, slew in ps, driving instance, its master.
source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/view_corners.tcl
set build $::env(BUILD)
set_thread_count $threads

quiet_libraries
read_cell_lefs
foreach lib [corner_libs typical] { read_liberty $lib }
read_db $build/$::env(CLOCK_SLEW_DB)
set_wire_parasitics
read_spef $build/$::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set bound $::env(CLOCK_SLEW_BOUND)
set channel [open $build/$::env(CLOCK_SLEW_LIST) w]
set pins 0
set over 0
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $bound} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    close $channel
    utl::error FLW 171 "[get_full_name $pin]: [llength $driver] drivers on its net"
  }
  set inst [get_cells -of_objects $driver]
  puts $channel [format "%s %.1f %s %s" [get_full_name $pin] $slew [get_full_name $inst] [get_property $inst ref_name]]
  incr over
}
close $channel
if {$pins == 0} { utl::error FLW 172 "no register clock pin found" }
utl::info FLW 173 "$over of $pins registers' clock pins over $bound ps at the typical corner"
