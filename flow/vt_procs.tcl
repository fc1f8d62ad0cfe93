# Threshold swaps on a routed database, shared by the threshold-swap stage
# (flow/vt_swap.tcl) and the slew-buffer stage (flow/slew_reroute.tcl).
# An ASAP7 cell has the same outline and pin shapes in each threshold
# flavour, so a swap keeps every wire valid and needs no routing.

# The swaps are made here, path by path, with replace_cell. The resizer's
# repair_timing with its vt_swap move alone crashed in the global router's
# database callback on its first swap (addDirtyNet).
#
# Each round takes the worst paths at the slow corner that end below the
# margin and swaps every combinational cell on them that is not yet in the
# fastest flavour; registers, clock gates and the clock network stay.
proc vt_faster_cell {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $base]} { return "" }
  set faster ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$faster] eq ""} { return "" }
  return $faster
}

proc swap_path_cells {margin rounds report} {
  set channel [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [lindex [corner_slack slow max] 0]
    if {$wns >= $margin} break
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        # a port has no instance
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} continue
        set cell [get_name [get_lib_cells -of_objects [get_cells $name]]]
        set faster [vt_faster_cell $cell]
        if {$faster eq ""} continue
        replace_cell [get_cells $name] $faster
        puts $channel "$name $cell -> $faster"
        incr swapped
      }
    }
    set line "threshold swap round $round: worst slack [format %.1f $wns] ps, $swapped cells swapped"
    puts $channel $line
    utl::info FLW 135 $line
    if {!$swapped} break
  }
  close $channel
}

# Where a path stays below zero with no combinational cell left to swap,
# its capturing flip-flop goes to the fastest flavour, whose setup time is
# shorter. On run 18, after the slew buffers, a chain of 35 SLVT gates from
# u_scanner.first_stop[3] to u_scanner.u_match.all_hex_q missed by 0.6 ps;
# on a copy of the stage's database the SLVT twin of all_hex_q took the
# worst slack at the slow corner to +3.3 ps, with hold at the fast corner
# unchanged. Each round takes the paths at the slow corner below zero;
# latches, clock gates and macros stay.
proc swap_capture_registers {rounds report} {
  set channel [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [lindex [corner_slack slow max] 0]
    if {$wns >= 0} break
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max 0] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name [$path_end pin]] -> name]} continue
      set cell [get_name [get_lib_cells -of_objects [get_cells $name]]]
      if {![regexp {^((DFF|SDF)\w*)_ASAP7_75t_(L|R)$} $cell -> base]} continue
      set faster ${base}_ASAP7_75t_SL
      if {[get_lib_cells -quiet */$faster] eq ""} continue
      replace_cell [get_cells $name] $faster
      puts $channel "$name $cell -> $faster"
      incr swapped
    }
    set line "capturing register round $round: worst slack [format %.1f $wns] ps, $swapped registers swapped"
    puts $channel $line
    utl::info FLW 167 $line
    if {!$swapped} break
  }
  close $channel
}

# Every cell that changed since before (instance name to master name) keeps
# its function and outline, and none was added or removed; the swaps are
# written to report. Returns the swapped instances.
proc check_threshold_swaps {before report} {
  set swapped {}
  set channel [open $report w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      close $channel
      utl::error FLW 131 "the threshold swaps added the cell $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    regexp {^(.*)_ASAP7_75t_\w+$} $old -> old_base
    regexp {^(.*)_ASAP7_75t_\w+$} $new -> new_base
    set old_master [[ord::get_db] findMaster $old]
    if {$old_base ne $new_base || [$old_master getWidth] != [[$inst getMaster] getWidth]
        || [$old_master getHeight] != [[$inst getMaster] getHeight]} {
      close $channel
      utl::error FLW 132 "$name changed from $old to $new, not a threshold swap"
    }
    puts $channel "$name $old -> $new"
    lappend swapped $name
  }
  if {[dict size $before] != [llength [[ord::get_db_block] getInsts]]} {
    close $channel
    utl::error FLW 133 "the threshold swaps removed cells"
  }
  close $channel
  return $swapped
}
