# Lane pins on the east edge, in the order of the spine's buses
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

proc bits {pattern} {
  set names [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

# Configuration at the north end, then the line buses with the input and result bit of each
# position side by side, then the handshakes, the fill request and the events.
set order [bits cfg_*]
foreach name [bits in_data*] {
  lappend order $name [string map {in_data out_data} $name]
}
foreach name [bits in_tags*] {
  lappend order $name [string map {in_tags out_tags} $name]
}
lappend order in_valid in_fill in_error in_locked {*}[bits in_entry*] {*}[bits in_fill_id*] in_credit
lappend order out_valid out_changed out_error {*}[bits out_entry*] out_credit
lappend order {*}[bits fill_*] {*}[bits evt_*] idle

# Clock, reset and test controls sit at the middle of the edge, where the lane's own tree
# starts. Scan ports are spread evenly, one pair for each band of flops.
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk rst_n scan_en test_mode]
set chains [llength [bits scan_in*]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chains - 1 - $chain + 0.5) * [llength $order] / $chains)}]
  set order [linsert $order $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set placed [llength $order]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 901 "pin order names $placed of $total lane ports"
}

# Every second M4 track, from the north end down, with the rest of the edge left at both ends.
set pitch 0.096
set span [expr {($placed - 1) * $pitch}]
if {$span > $north - $south - 4.0} {
  utl::error FLW 902 "$placed pins need [format %.1f $span] um of the east edge"
}
set top [expr {($north + $south + $span) / 2.0}]
set index 0
foreach name $order {
  set y [expr {$top - $index * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$east - 0.1}] $y] -pin_size {0.2 0.024} -force_to_die_boundary
  incr index
}
utl::info FLW 903 "placed $placed pins on M4 along the east edge over [format %.1f $span] um"
