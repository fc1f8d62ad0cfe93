source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/electrical.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

read_kit_corners
read_db $build/5_2_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_parasitics
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_routed.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_corner_slack $reports/eco_routed.txt routed

# port registers' clock arrival
#
# The port budgets count from the registers' mean clock arrival, and the
# sign-off's clocks check holds the registers on port paths to 50 ps of that
# mean at every corner. The tree balances its leaves, not the few registers
# near the clock input: with run 15's global-route parasitics at the slow
# corner the port registers lay between 284.5 and 350.1 ps against a mean of
# 312.8 ps, and the four earliest were the reset synchronizers' second stages
# (u_ingress_reset, u_egress_reset, u_inject_reset, u_query_reset), 19 to
# 28 ps ahead of the mean. Each such register gets a delay buffer ahead of
# its clock pin, shared with the other early registers of its clock net, so
# that a synchronizer's two stages stay on one clock arrival.

# data ports; clk, tb_clk, the resets and the scan ports are not port paths
set port_pattern {^(ing|egr|inj|alq|alr)_}
# A register more than this many ps ahead of the mean is delayed, in rounds
# of one buffer, until it lies within port_clock_window of the mean.
set port_clock_early 15.0
set port_clock_window 10.0
set port_clock_rounds 3
# an LVT BUFx4, whose slew at a leaf of 24 registers stays below the tree's
set port_clock_buffer BUFx4_ASAP7_75t_L

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [expr {[is_register $inst] || [regexp {^(ICG|fakeram)} [[$inst getMaster] getName]]}]
}

# Registers whose data input an input port reaches through logic, and
# registers whose output reaches an output port. Scan inputs are not data.
proc port_registers {} {
  global port_pattern
  set block [ord::get_db_block]
  set registers {}
  foreach {direction} {INPUT OUTPUT} {
    set visited {}
    set front {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || ![regexp $port_pattern [$bterm getName]]} continue
      if {[$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
    }
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$direction eq "INPUT"} {
            if {![$iterm isInputSignal]} continue
            if {[is_sequential $inst]} {
              if {[is_register $inst] && [[$iterm getMTerm] getName] ni {SE SI}} { dict set registers [$inst getName] 1 }
              continue
            }
            set pins [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }]
          } else {
            if {![$iterm isOutputSignal]} continue
            if {[is_sequential $inst]} {
              if {[is_register $inst]} { dict set registers [$inst getName] 1 }
              continue
            }
            set pins [lmap it [$inst getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
          }
          foreach pin $pins {
            set other [$pin getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} { lappend next $other }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return ""
}

proc register_clock_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# arrival of each port register's clock pin, as {name arrival}
proc port_register_arrivals {registers} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach name $registers {
    set iterm [clock_iterm [$block findInst $name]]
    if {$iterm eq ""} continue
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals [list $name $arrival] }
  }
  return $arrivals
}

proc report_port_clocks {report stage registers} {
  set mean [register_clock_mean]
  set values [lsort -real -index 1 [port_register_arrivals $registers]]
  set channel [open $report a]
  puts $channel [format "%-8s registers' mean %.1f ps; %d port registers from %+.1f (%s) to %+.1f ps (%s)" \
    $stage $mean [llength $values] [expr {[lindex $values 0 1] - $mean}] [lindex $values 0 0] \
    [expr {[lindex $values end 1] - $mean}] [lindex $values end 0]]
  close $channel
}

proc balance_port_clocks {report} {
  global port_clock_early port_clock_window port_clock_rounds port_clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_clock_buffer]
  set registers [port_registers]
  file delete $report
  report_port_clocks $report before $registers
  set inserted 0
  for {set round 1} {$round <= $port_clock_rounds} {incr round} {
    set mean [register_clock_mean]
    # early port registers, by clock net
    set groups {}
    foreach item [port_register_arrivals $registers] {
      lassign $item name arrival
      if {$arrival >= $mean - ($round == 1 ? $port_clock_early : $port_clock_window)} continue
      set net [[clock_iterm [$block findInst $name]] getNet]
      dict set groups [$net getName] 1
    }
    if {![dict size $groups]} break
    foreach net_name [dict keys $groups] {
      # every register of the net that is as early, so that a synchronizer's
      # first stage moves with its second
      set iterms {}
      set x 0
      set y 0
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival >= $mean - $port_clock_window} continue
        lappend iterms $iterm
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      # A register that drives an early register's data pin straight or
      # through a chain of buffers (hold buffers, as between a synchronizer's
      # stages), joins it behind the buffer, from whatever net it hangs on.
      foreach iterm $iterms {
        set data [[$iterm getInst] findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set driver [[$data getNet] getFirstOutput]
        for {set step 0} {$step < 8 && $driver ne "NULL"} {incr step} {
          set cell [$driver getInst]
          if {![string match BUF* [[$cell getMaster] getName]] || [llength [[$driver getNet] getITerms]] != 2} break
          set input [$cell findITerm A]
          set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        }
        if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
        set first [clock_iterm [$driver getInst]]
        if {$first eq "" || $first in $iterms} continue
        lappend iterms $first
        lassign [[$driver getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      if {![llength $iterms]} continue
      # insert_buffer places its buffer with the detailed placer, which is
      # not set up here (a crash in Opendp::pointOffMacro), so the buffer
      # is made in the database and legalized with the repair's cells
      incr inserted
      set buffer [odb::dbInst_create $block $master port_clock_delay_$inserted]
      set net [odb::dbNet_create $block port_clock_net_$inserted]
      $net setSigType CLOCK
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
    }
  }
  report_port_clocks $report after $registers
  set slew 0.0
  foreach net [$block getNets] {
    if {![string match port_clock_net_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
  }
  set channel [open $report a]
  puts $channel [format "%d delay buffers (%s), worst clock slew behind them %.1f ps" $inserted $port_clock_buffer $slew]
  close $channel
  utl::info FLW 110 "$inserted delay buffers ahead of early port registers' clock pins, see $report"
}

# drive strength at the routed slews
#
# Global route's repair judges slew on estimated wires, which on run 15 read
# 1.23 times lower than the routed ones on average at the 250 pins over the
# limit, and those 250 pins hung on 35 nets: fanout buffers (BUFx2) and
# AND3x1 clock-gate enables with 10 to 25 loads, and scan registers with 3 to
# 11. Here, on the extracted parasitics, the driver of each net that has a
# load pin within eco_slew_margin percent of the limit is sized up one drive
# step a round, within its function and threshold flavour, so that its wires
# keep their parasitics; repair_design buffers what sizing cannot reach. In a
# trial on run 15's routed database with its extracted parasitics, 6 rounds
# sized 147 drivers and took the pins over the limit from 250 to 11 (the rest
# behind BUFx24 drivers and on segment SRAM 0's write data), and the slow
# corner's setup WNS from -121.4 to -103.0 ps.
set eco_slew_limit 320.0
set eco_slew_margin 10
set eco_slew_rounds 6
set eco_setup_margin 10
set eco_hold_margin 5
# the scan registers may take their x2 and x3 twins (scan_flop_swap)
set eco_size_dont_use [lsearch -all -inline -not -exact $dont_use_cells SDF*]

# load pins whose slew is over limit_scale times the limit, with the test
# ports free, from report_check_types at a tightened limit
proc slew_pins_over {limit_scale report} {
  global eco_slew_limit
  unset_case_analysis [test_ports]
  set_max_transition [expr {$eco_slew_limit * $limit_scale}] [current_design]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set_max_transition $eco_slew_limit [current_design]
  set_case_analysis 0 [test_ports]
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $channel
  return [dict keys $pins]
}

# the next larger cell of the same function and flavour, or ""
proc next_drive_cell {cell dont_use} {
  if {![regexp {^(\w+?)x(\d+p?\d*f?)_ASAP7_75t_(\w+)$} [get_name $cell] -> base drive flavour]} { return "" }
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach other [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $other]
    if {![regexp "^${base}x\\d+p?\\d*f?_ASAP7_75t_${flavour}\$" $name]} continue
    foreach pattern $dont_use { if {[string match $pattern $name]} { set name "" } }
    if {$name eq ""} continue
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

# the database's instance of a name as the timing reports print it, whose
# brackets the database may hold escaped
proc find_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# the driving instance of a pin's net, or "" for a clock net, a net driven
# by a port, and a pin that the database does not hold
proc slew_pin_driver {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm]} { return "" }
  set inst [find_db_inst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc size_up_slew_drivers {report} {
  global eco_slew_margin eco_slew_rounds eco_size_dont_use
  set channel [open $report w]
  set scale [expr {1.0 - $eco_slew_margin / 100.0}]
  for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
    set pins [slew_pins_over $scale $report.pins]
    set drivers {}
    foreach pin_name $pins {
      set inst [slew_pin_driver $pin_name]
      if {$inst eq ""} {
        puts $channel "round $round: $pin_name left, on a clock net, a port's net or a pin not found"
        continue
      }
      dict set drivers [$inst getName] $inst
    }
    set sized 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      set next [expr {$cell eq "" ? "" : [next_drive_cell $cell $eco_size_dont_use]}]
      if {$next eq ""} {
        puts $channel "round $round: $name $master has no larger cell"
        continue
      }
      # the timing names carry the brackets that the database escapes
      set sta_inst [get_cells -quiet [string map {\\[ [ \\] ]} $name]]
      if {[llength $sta_inst] != 1} {
        puts $channel "round $round: $name not found for timing, left"
        continue
      }
      puts $channel "round $round: $name $master -> $next"
      replace_cell $sta_inst $next
      incr sized
    }
    set line "round $round: [llength $pins] pins within $eco_slew_margin% of the slew limit on [dict size $drivers] nets, $sized drivers sized up"
    puts $channel $line
    flush $channel
    utl::info FLW 111 $line
    if {!$sized} break
  }
  unset_case_analysis [test_ports]
  puts $channel "pins over the limit after sizing: [sta::max_slew_violation_count]"
  set_case_analysis 0 [test_ports]
  close $channel
}

# wire estimates for the nets that the repair makes
#
# The repair reads the extracted parasitics, and a net that it makes has
# none: the kit gives no wire load model (EST-0027), so such a net is timed
# on its pins' load alone. On run 20's final revision the electrical repair
# put an LVT BUFx3 on a 306 um net towards segment store A, the setup repair
# read it as fast and left it, and after the reroute it drove 35.7 fF
# (106 ps): the slow corner read -104.4 ps against -33.9 ps repaired. After
# each repair step, each signal net that the extraction did not hold gets
# the capacitance of a wire as long as its pins' half-perimeter, at the
# platform's signal-wire estimate, as a load on the net (set_load), so that
# the steps after it size its driver for that wire. The wire's own delay
# is left out, and a net of the extraction keeps its extracted parasitics.
set eco_wire_cap_per_um 0.173323

proc extracted_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] { dict set names [$net getName] 1 }
  return $names
}

proc net_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# sets the estimate on every new signal net without one, and reports them
proc estimate_new_net_loads {extracted estimated step report} {
  upvar $estimated done
  global eco_wire_cap_per_um
  if {![info exists done]} { set done {} }
  set count 0
  set total 0.0
  set longest 0.0
  set channel [open $report a]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $extracted $name] || [dict exists $done $name]} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set sta_net [get_nets -quiet [string map {\\[ [ \\] ]} $name]]
    if {[llength $sta_net] != 1} { utl::error FLW 112 "new net $name not found for timing" }
    set length [net_half_perimeter $net]
    set cap [expr {$length * $eco_wire_cap_per_um}]
    set_load $cap $sta_net
    dict set done $name $cap
    puts $channel [format "%-10s %-40s %8.1f um %8.2f fF" $step $name $length $cap]
    incr count
    set total [expr {$total + $length}]
    if {$length > $longest} { set longest $length }
  }
  close $channel
  set line [format "%s: %d new nets given wire loads, %.0f um in all, longest %.1f um" $step $count $total $longest]
  utl::info FLW 113 $line
  return $line
}

# wires off
# Every signal wire is taken off before the repair, which then reads the
# extracted parasitics, and the router routes every net again along its
# guides. With the wires left on, run 15's eco stage crashed three times in
# a wire's decoder: in repair_timing (dbBlock::designIsRouted) after
# repair_design had buffered 51 routed nets, in the router's reading of the
# design after the touched nets' wires had been taken off step by step, and
# in dbWire::destroy itself once detailed placement had moved cells.
set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
utl::info FLW 95 "$stripped wires taken off before the repair"

# repair
# The port registers' clocks first (balance_port_clocks above), then slew
# and capacitance with the test ports free (flow/electrical.tcl), setup and
# hold.
global_route -start_incremental
set extracted [extracted_net_names]
set estimated {}
file delete $reports/eco_wire_loads.txt
balance_port_clocks $reports/eco_port_clocks.txt
size_up_slew_drivers $reports/eco_sizing.txt
repair_electrical
set summary [list [estimate_new_net_loads $extracted estimated electrical $reports/eco_wire_loads.txt]]
report_corner_slack $reports/eco_electrical.txt electrical
# The router routes every net again, so the repair keeps a few ps in hand.
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_max_passes
lappend summary [estimate_new_net_loads $extracted estimated setup $reports/eco_wire_loads.txt]
repair_timing -hold -hold_margin $eco_hold_margin
lappend summary [estimate_new_net_loads $extracted estimated hold $reports/eco_wire_loads.txt]
report_corner_slack $reports/eco_repaired.txt repaired
set channel [open $reports/eco_wire_loads.txt a]
puts $channel [join $summary \n]
close $channel
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
global_route -end_incremental

# The route runs in steps, as the routing stage does (flow/route_steps.tcl),
# or its first batch of workers would not fit the machine's memory.
source flow/route_steps.tcl
detailed_route -single_step_dr -output_drc $reports/eco_drc.rpt -verbose 1
route_in_steps 20 1
set channel [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_placement -verbose
check_supplies
if {![design_is_routed -verbose]} {
  write_db $build/5_3_eco_failed.odb
  utl::error FLW 96 "nets are left unrouted after the repair"
}
if {$violations} {
  utl::warn FLW 97 "$violations router violations after the repair, see $reports/eco_drc.rpt"
}
write_db $build/5_3_eco.odb
