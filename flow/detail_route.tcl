source flow/settings.tcl
source flow/common.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 90 "5_1_grt.odb holds no global routes"
}

# A macro turned by 90 degrees has its horizontal-layer pins on a north or
# south edge. Pin access then finds neither a wire nor a via inside the
# macro's outline and stops with DRT-0073 ten minutes in, so it stops here.
set turned_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      incr turned_pins
      set example "[$inst getName] ([$inst getOrient])"
    }
  }
}
if {$turned_pins} {
  utl::error FLW 93 "$turned_pins connected pins on [$layer getName] of turned macros, such as $example, have no access point"
}

# route
# One iteration at a time, with large workers in the passes that route every
# net (flow/route_steps.tcl), since the stock workers of run 11 passed the
# machine's memory. A run that has not
# converged by the last iteration stops with its database and violations
# saved, rather than grinding on.
source flow/route_steps.tcl
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 20}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -single_step_dr -output_drc $reports/route_drc.rpt -verbose 1
route_in_steps $end_iteration 0

# ASAP7 has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/route_antennas.txt

# violations by type and layer
set channel [open $reports/route_drc.rpt]
set text [read $channel]
close $channel
set violations 0
set kinds {}
foreach line [split $text \n] {
  if {[regexp {violation type: (.*)} $line -> type]} { incr violations }
  if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr kinds "[string trim $type] $layer" }
}
set channel [open $reports/route_drc_count.txt w]
puts $channel "router violations: $violations (iteration limit $end_iteration)"
dict for {kind count} $kinds {
  puts $channel [format "%8d  %s" $count $kind]
}
close $channel

if {![design_is_routed -verbose]} {
  write_db $build/5_2_route_failed.odb
  utl::error FLW 91 "nets are left unrouted"
}
# Violations that the router leaves are carried on to sign-off, whose routing
# and DRC checks then fail with them, so that every other check still runs.
if {$violations} {
  utl::warn FLW 92 "$violations router violations left after $end_iteration iterations, see $reports/route_drc.rpt"
}
write_db $build/5_2_route.odb
