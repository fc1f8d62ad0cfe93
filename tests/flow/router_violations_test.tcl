# tclsh tests/flow/router_violations_test.tcl
#
# The eco fixes stage's count of router violations, on report excerpts of
# run 18's eco fixes and eco stages and on made-up ones that must count.
# Prints PASS or FAIL for each case and exits 1 on any failure.
source [file join [file dirname [info script]] .. .. flow router_violations.tcl]

# connection-table way 3's SRAM on run 18
set macros {{265.768 1.104 282.488 85.104}}
set failures 0
proc expect {name text left left_out} {
  global macros failures
  if {[catch {sort_router_violations $text $macros 0.025} got]} {
    set got [list error 1]
  } else {
    set got [list [lindex $got 0] [llength [lindex $got 1]]]
  }
  if {$got eq [list $left $left_out]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: counted and left out $got, expected $left $left_out"
    incr failures
  }
}

# run 18, blockage up to 85.177 um: two via pads 12 nm above it
expect "spacing to the blockage alone, 73 nm from the SRAM" {violation type: Metal Spacing
	srcs: obstruction:  net:net37641
	bbox = (273.1680, 85.1770) - (273.1860, 85.1890) on Layer M3
violation type: Metal Spacing
	srcs: obstruction:  net:net37641
	bbox = (268.0560, 85.1770) - (268.0740, 85.1890) on Layer M3
} 0 2

# run 18's eco stage: a via pad 13 nm from the SRAM
expect "spacing to the SRAM" {violation type: Metal Spacing
	srcs: inst:u_conn_table.way\[3\].u_way.u_macro net:net54058
	bbox = (277.6680, 85.1040) - (277.6860, 85.1170) on Layer M3
} 1 0

# run 18, blockage up to 85.122 um: the via kept, shorted to the blockage
expect "short to the blockage" {violation type: Short
	srcs: obstruction:  net:net54058
	bbox = (277.2360, 85.1170) - (277.2540, 85.1220) on Layer M3
} 1 0

# run 18, blockage up to 85.162 um: another net's via on the second track
expect "another net's via shorted to the blockage" {violation type: Short
	srcs: obstruction:  net:_080472_
	bbox = (269.3880, 85.1530) - (269.4060, 85.1620) on Layer M3
} 1 0

# made up: spacing to a blockage, but within 25 nm of the SRAM
expect "spacing to the blockage near the SRAM" {violation type: Metal Spacing
	srcs: obstruction:  net:net1
	bbox = (273.1680, 85.1100) - (273.1860, 85.1200) on Layer M3
} 1 0

# made up: spacing to a blockage and a second net
expect "spacing to the blockage and another net" {violation type: Metal Spacing
	srcs: obstruction:  net:net1 net:net2
	bbox = (273.1680, 85.1770) - (273.1860, 85.1890) on Layer M3
} 1 0

# made up: spacing to a blockage and a cell
expect "spacing to the blockage and a cell" {violation type: Metal Spacing
	srcs: obstruction:  inst:_1_ net:net1
	bbox = (273.1680, 85.1770) - (273.1860, 85.1890) on Layer M3
} 1 0

# made up: a violation whose box the parser cannot read
expect "unread line" {violation type: Metal Spacing
	srcs: obstruction:  net:net1
	bbox = (273.1680, 85.1770) on Layer M3
} error 1

expect "empty report" {} 0 0

exit [expr {$failures > 0}]
