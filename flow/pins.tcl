set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports {args} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { set name [$bterm getName] }]
  set found {}
  foreach pattern $args {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matched]} {
      utl::error FLW 50 "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc pin_span {macro pattern axis} {
  set inst [[ord::get_db_block] findInst $macro]
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, $axis eq "x" ? [$box xMin] : [$box yMin])}]
    set high [expr {max($high, $axis eq "x" ? [$box xMax] : [$box yMax])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Spreads the pins evenly over low..high on one edge, in the order given,
# alternating between the edge's two pin layers, each pin on a track.
proc line_up {edge low high names} {
  global die_width die_height pin_layers_horizontal pin_layers_vertical
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set upright [expr {$edge in {left right}}]
  set layers [expr {$upright ? $pin_layers_horizontal : $pin_layers_vertical}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$upright ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    if {$count > 1 && 2 * $step < 2 * $pitch} {
      utl::error FLW 51 "$count pins do not fit between $low and $high on the $edge edge"
    }
    set position [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks [expr {round($position * $dbu)}]]]
    set position [expr {$track / double($dbu)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length [expr {max(0.2, 0.008 / $width)}]
    switch $edge {
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
      top { set location [list $position $die_height] }
    }
    set size [expr {$upright ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

lassign [edges $template] template_left template_bottom template_right template_top
lassign [edges [lindex $allow_list 1]] column_left column_bottom column_right column_top
lassign [edges [lindex $segments 0]] segment_left segment_bottom segment_right segment_top

# ingress on the west edge, south of the allow-list column
line_up left [expr {$core_bottom + 1}] [expr {$column_bottom - 1}] \
  [ports ing_tdata* ing_tkeep* ing_tuser* ing_tlast ing_tvalid ing_tready]

# egress south and inject north of the template
line_up right [expr {$core_bottom + 1}] [expr {$template_bottom - 1}] \
  [ports egr_tdata* egr_tkeep* egr_tuser* egr_tlast egr_tvalid egr_tready]
line_up right [expr {$template_top + 1}] [expr {$core_top - 1}] \
  [ports inj_tdata* inj_tkeep* inj_tuser* inj_tlast inj_tvalid inj_tready]

# The answer leaves over the read-data end of the allow-list pair, at the
# north end of their channel. The query enters just east of the column, where
# its input registers have room, and its hash runs down to the address end.
lassign [pin_span [lindex $allow_list 0] rd_out* x] data_left data_right
lassign [pin_span [lindex $allow_list 1] rd_out* x] other_left other_right
set data_middle [expr {(min($data_left, $other_left) + max($data_right, $other_right)) / 2}]
line_up top [expr {$data_middle - 2}] [expr {$data_middle + 2}] [ports alr_valid alr_hit alr_tag*]
line_up top [expr {$column_right + 1}] [expr {$segment_left - 1}] [ports alq_valid alq_tag* alq_source*]

# clock in the middle of the south edge, the timebase, resets and test pins
# on either side
set middle [expr {$die_width / 2}]
line_up bottom $middle $middle clk
line_up bottom [expr {$middle - 12}] [expr {$middle - 2}] [ports tb_clk tb_rst_n rst_n scan_en test_mode]
line_up bottom [expr {$middle + 2}] [expr {$middle + 12}] [ports scan_in* scan_out*]
