# SRAM placement: two groups of banks, each around its own channel, and the park macro between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

set data {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend data $inst }
    fakeram7_64x28 { lappend tags $inst }
  }
}
if {[llength $data] != 5 || [llength $tags] != 4} {
  utl::error FLW 911 "expected 5 data and 4 tag macros, found [llength $data] and [llength $tags]"
}

# Each tag macro belongs to the data macro whose name shares the longest prefix with it.
# The data macro left over is the park macro of the miss queue.
proc shared {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}
set banks {}
foreach tag [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tags] {
  set best {}
  set best_length -1
  foreach candidate $data {
    set length [shared [$tag getName] [$candidate getName]]
    if {$length > $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  lappend banks [list $best $tag]
  set data [lsearch -all -inline -not -exact $data $best]
}
set park [lindex $data 0]

set data_width [expr {[[[lindex $banks 0 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex $banks 0 0] getMaster] getHeight] / double($dbu)}]
set tag_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]

# The banks stand in two groups of two, one against the north edge and one against the south
# edge. In each group the west bank is mirrored so that the pins of both face a channel
# between them, and that channel opens onto the middle of the lane, where the decoders, line
# table and result logic sit. A single channel between two columns of four banks had only
# its ends to let wires out, and overflowed there.
set channel $::env(LANE_BANK_CHANNEL)
set gap $::env(LANE_MACRO_GAP)
set columns [list $left [expr {$left + $data_width + $channel}]]
set orients {MY R0}

# The groups stand off the north and south edges, so that each channel also opens along the
# die edge, over the top of the east bank, towards the pins.
set edge_gap $::env(LANE_EDGE_GAP)
set index 0
foreach bank $banks {
  lassign $bank data_macro tag_macro
  set column [expr {$index / 2}]
  set north [expr {$index % 2 == 0}]
  set x [lindex $columns $column]
  set orient [lindex $orients $column]

  # Each tag macro stands on the open side of its data macro, with the pin edges in line, so
  # both macros of a bank are reached from the same channel.
  if {$north} {
    set data_y [expr {$top - $edge_gap - $data_height}]
    set tag_y [expr {$data_y - $gap - $tag_height}]
  } else {
    set data_y [expr {$bottom + $edge_gap}]
    set tag_y [expr {$data_y + $data_height + $gap}]
  }
  set tag_x [expr {$orient eq "MY" ? $x + $data_width - $tag_width : $x}]
  place_macro -macro_name [$data_macro getName] -location [list $x $data_y] -orientation $orient
  place_macro -macro_name [$tag_macro getName] -location [list $tag_x $tag_y] -orientation $orient
  incr index
}

# The park macro stands against the west edge between the two groups, mirrored so that its
# pins face the miss queue and the result logic in the middle of the lane.
set middle [expr {($top + $bottom) / 2.0}]
set park_y [expr {round(($middle - $data_height / 2.0 - $bottom) / 0.27) * 0.27 + $bottom}]
place_macro -macro_name [$park getName] -location [list $left $park_y] -orientation MY

foreach inst [concat {*}$banks $park] {
  $inst setPlacementStatus FIRM
}

# The strips between the groups and the north and south edges stay free of cells. The bit
# select behind each data macro's read port is large, and the placer had moved part of it into
# these strips, under the macros, where only M2 and M4 run across; global routing then
# overflowed along both edges. Kept empty, each strip is a wiring corridor from its channel to
# the pins.
set right [expr {[$core xMax] / double($dbu)}]
set strip_south [expr {$bottom + $edge_gap}]
set strip_north [expr {$top - $edge_gap}]
foreach box [list [list $left $bottom $right $strip_south] [list $left $strip_north $right $top]] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# West of each channel, between a group and the park macro, lies a pocket that opens only onto
# the channel's mouth. The placer had filled it with logic of other banks, whose wires then all
# crossed the mouth. It is kept free of logic by a soft blockage, under which the rows keep
# their taps and supply rails. Those rails alone tie the straps over the west column of macros
# to the rest of the grid.
set channel_west [expr {$left + $data_width}]
set park_top [expr {$park_y + $data_height}]
foreach box [list [list $left [expr {$bottom + $edge_gap + $data_height}] $channel_west $park_y] \
    [list $left $park_top $channel_west [expr {$top - $edge_gap - $data_height}]]] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
