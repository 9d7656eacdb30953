# SRAM placement: two columns of banks facing the bank-logic channel, park macro below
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

# The west column is mirrored so that its pins face east into the channel, the east column
# keeps R0 with its pins facing west. Each tag macro stands on its data macro with the pin
# edges in line, so both macros of a bank are reached from the same stretch of channel.
set channel $::env(LANE_BANK_CHANNEL)
set gap $::env(LANE_MACRO_GAP)
set columns [list $left [expr {$left + $data_width + $channel}]]
set orients {MY R0}
set pitch [expr {$data_height + $tag_height + $gap}]
set index 0
foreach bank $banks {
  lassign $bank data_macro tag_macro
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [lindex $columns $column]
  set orient [lindex $orients $column]
  set tag_top [expr {$top - $row * $pitch}]
  set tag_y [expr {$tag_top - $tag_height}]
  set data_y [expr {$tag_y - $data_height}]
  set tag_x [expr {$orient eq "MY" ? $x + $data_width - $tag_width : $x}]
  place_macro -macro_name [$data_macro getName] -location [list $x $data_y] -orientation $orient
  place_macro -macro_name [$tag_macro getName] -location [list $tag_x $tag_y] -orientation $orient

  # In the west column the tag macro leaves a pocket between itself and the die edge, walled in
  # by data macros above and below; cells there would be far from all they talk to.
  if {$orient eq "MY"} {
    set pocket_top [expr {$row == 0 ? $top : $tag_top + $gap}]
    odb::dbBlockage_create $block [expr {round(($left - 0.54) * $dbu)}] [expr {round($tag_y * $dbu)}] \
      [expr {round($tag_x * $dbu)}] [expr {round($pocket_top * $dbu)}]
  }
  incr index
}

# The park macro sits at the south end of the west column, facing the miss queue in the
# free corner under the east column.
place_macro -macro_name [$park getName] -location [list $left $bottom] -orientation MY

foreach inst [concat {*}$banks $park] {
  $inst setPlacementStatus FIRM
}
