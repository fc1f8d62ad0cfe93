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
# The router keeps every worker of a batch (1,024 of them) until the batch
# ends, each with a grid graph over its box and a 2 um margin. With the stock
# workers of 7 gcells, the first batch took 37 GB and the next one passed
# the machine's 47 GB (run 11). So the iterations run one at a time, with
# workers of 5 gcells, whose graphs are about 0.73 as large: the stock
# sequence of costs and ripup modes, with the offsets that a size of 5
# allows. A run that has not converged by the last iteration stops with its
# database and violations saved, rather than grinding on.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 20}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -single_step_dr -output_drc $reports/route_drc.rpt -verbose 1

# size offset maze_end_iteration drc_cost marker_cost fixed_shape_cost
# marker_decay ripup_mode (0 violations, 1 all, 2 near violations)
# follow_guide
set steps {
  {5  0 3  8  0  8 0.95 1 1}
  {5 -2 3  8  8  8 0.95 1 1}
  {5 -4 3  8  8  8 0.95 1 1}
  {5  0 8  8 32 16 0.95 0 0}
  {5 -1 8  8 32 16 0.95 0 0}
  {5 -2 8  8 32 16 0.95 0 0}
  {5 -3 8  8 32 16 0.95 0 0}
  {5 -4 8  8 32 16 0.95 0 0}
  {5  0 8 16 32 24 0.95 0 0}
  {5 -1 8 16 32 24 0.95 0 0}
  {5 -2 8 16 32 24 0.95 0 0}
  {5 -3 8 16 32 32 0.95 0 0}
  {5 -4 8 16 32 32 0.95 0 0}
  {5 -2 8  8 32 32 0.95 1 0}
  {5  0 8 32 32 32 0.95 0 0}
  {5 -1 8 32 32 32 0.95 0 0}
  {5 -2 8 32 32 80 0.95 0 0}
  {5 -3 8 32 32 80 0.95 0 0}
  {5 -4 8 32 32 80 0.95 0 0}
  {5 -2 8  8 32 80 0.95 2 0}
}
if {$end_iteration > [llength $steps]} {
  utl::error FLW 85 "DROUTE_END_ITER is $end_iteration, the step list has [llength $steps]"
}
for {set iteration 0} {$iteration < $end_iteration} {incr iteration} {
  drt::step_dr {*}[lindex $steps $iteration]
  set drvs [detailed_route_num_drvs]
  utl::info FLW 86 "iteration $iteration: $drvs violations"
  if {$drvs == 0} break
}
drt::step_end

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
