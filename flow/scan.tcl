set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort -dictionary $flops]

# Scan inputs are tied low in groups of neighbouring names until the chains
# are stitched, so that no tie net spans the block and pulls the placement.
set swapped 0
foreach name $flops {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt
  set scan_master [$db findMaster [dict get $scan_flop_swap DFFHQN$drive]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 30 "no scan twin for $master"
  }

  if {$swapped % $scan_tie_group == 0} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_[expr {$swapped / $scan_tie_group}]]
    set tie_net [odb::dbNet_create $block [$tie getName]_lo]
    [$tie findITerm L] connect $tie_net
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 31 "[llength $plain] flops left without scan, such as [lindex $plain 0]"
}
utl::info FLW 32 "$swapped flops swapped to scan flops, [expr {($swapped + $scan_tie_group - 1) / $scan_tie_group}] scan ties"
