# Hold fixes by slower threshold flavours on a routed database, shared by
# the eco fixes (flow/eco_fix.tcl) and the clock buffers' sizing
# (flow/clock_slew.tcl). An ASAP7 cell has the same outline and pins in each
# flavour, so a swap keeps every wire valid.

# hold endpoints: data pins of registers and macros below hold_target at the
# fast corner, as a dict of pin to text; ports, and endpoints with less setup
# than setup_floor at the slow corner, are written to channel as left. The
# path ends of one search are gone after the next, so the pins and slacks
# are read before the setup of each is looked up.
proc hold_endpoints {hold_target setup_floor channel} {
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  set hold_pins {}
  dict for {pin hold_slack} $hold_ends {
    # a port has no instance
    if {![regexp {/} $pin]} {
      puts $channel "$pin left: a port"
      continue
    }
    set setup_slack inf
    foreach setup_end [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow] {
      set setup_slack [sta::time_sta_ui [$setup_end slack]]
    }
    if {$setup_slack < $setup_floor} {
      puts $channel "$pin left: hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps"
      continue
    }
    dict set hold_pins $pin [format "%.1f ps of hold, %.1f ps of setup" $hold_slack $setup_slack]
  }
  return $hold_pins
}

# The swaps: each round takes the hold paths that end below the target at
# the kept endpoints and swaps every cell on them but the endpoint's own to
# the next slower flavour (SLVT to LVT, LVT to RVT), latches, clock gates
# and the clock network aside. The launching register is swapped too: on
# run 18 the first round left -0.7 ps on paths that run from a register's
# output straight to the next register's input, with no gate between. The
# setup that such a swap costs on the register's other paths is held by the
# calling stage's check.
proc vt_slower_cell {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} { return "" }
  if {[regexp {^(DHL|DLL|ICG|fakeram)} $base]} { return "" }
  set slower ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
  if {[get_lib_cells -quiet */$slower] eq ""} { return "" }
  return $slower
}

# the rounds of swaps on the endpoints of hold_pins; returns a dict of the
# swapped instances' names
proc hold_swap_rounds {hold_pins hold_target hold_rounds channel} {
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    # the cells of the worst hold path to each kept endpoint, read before any
    # swap or other search
    set cells {}
    foreach pin [dict keys $hold_pins] {
      regexp {^(.*)/[^/]+$} $pin -> endpoint_inst
      foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast] {
        if {[sta::time_sta_ui [$path_end slack]] >= $hold_target} continue
        foreach path_pin [[$path_end path] pins] {
          if {![regexp {^(.*)/[^/]+$} [get_full_name $path_pin] -> name]} continue
          if {$name ne $endpoint_inst} { dict set cells $name 1 }
        }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      if {$inst eq "NULL"} {
        close $channel
        utl::error FLW 153 "no instance $name in the database"
      }
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
      set cell [get_name [get_lib_cells -of_objects [get_cells $name]]]
      set slower [vt_slower_cell $cell]
      if {$slower eq ""} continue
      replace_cell [get_cells $name] $slower
      puts $channel "round $round: $name $cell -> $slower"
      dict set swapped $name 1
      incr count
    }
    set hold [lindex [corner_slack fast min] 0]
    set line "hold swap round $round: $count cells to a slower flavour, hold [format %.1f $hold] ps at the fast corner"
    puts $channel $line
    utl::info FLW 160 $line
    if {!$count || $hold >= $hold_target} break
  }
  return $swapped
}
