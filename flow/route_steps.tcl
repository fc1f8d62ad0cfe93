# Detailed routing one iteration at a time, with workers of 5 gcells.
#
# The router keeps every worker of a batch (1,024 of them) until the batch
# ends, each with a grid graph over its box and a 2 um margin. With the stock
# workers of 7 gcells the first batch of run 11 took 37 GB and a later one
# passed the machine's 47 GB. Workers of 5 gcells have graphs about 0.7 as
# large. The steps follow the stock sequence of costs and ripup modes, with
# the offsets that a size of 5 allows.
#
# A step is: size offset maze_end_iteration drc_cost marker_cost
# fixed_shape_cost marker_decay ripup_mode follow_guide, where ripup_mode is
# 0 (around violations), 1 (all), 2 (near violations) or 3 (incremental:
# only nets without wires, for a routed database).

proc route_steps {incremental} {
  if {$incremental} {
    # one incremental pass routes the nets whose wires were taken off
    set first {
      {5  0 3  8  0  8 0.95 3 1}
    }
  } else {
    set first {
      {5  0 3  8  0  8 0.95 1 1}
      {5 -2 3  8  8  8 0.95 1 1}
      {5 -4 3  8  8  8 0.95 1 1}
    }
  }
  return [concat $first {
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
  }]
}

# Runs the steps after 'detailed_route -single_step_dr', up to end_iteration
# or until no violation is left, and writes the routes to the database.
proc route_in_steps {end_iteration incremental} {
  set steps [route_steps $incremental]
  if {$end_iteration > [llength $steps]} {
    utl::error FLW 85 "$end_iteration iterations asked for, the step list has [llength $steps]"
  }
  for {set iteration 0} {$iteration < $end_iteration} {incr iteration} {
    drt::step_dr {*}[lindex $steps $iteration]
    set drvs [detailed_route_num_drvs]
    utl::info FLW 86 "iteration $iteration: $drvs violations"
    if {$drvs == 0} break
  }
  drt::step_end
}
