# Every name in the lane's constraints must match something in the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_STAGE).odb 3_place.sdc

# Each query of the constraint files is run once more per pattern, so that a pattern that
# matches nothing is found even where others in the same list do.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename ::$query ::lane_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [lane_QUERY -quiet {*}$options $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    lane_QUERY {*}$args
  }]
}

foreach mode {func shift} {
  set ::unmatched {}
  read_sdc $::env(LANE_SDC_DIR)/rse_lane.$mode.sdc
  foreach miss [lsort -unique $::unmatched] {
    puts "lane check failed: rse_lane.$mode.sdc: $miss matches nothing"
    lappend failures $miss
  }
}
if {[info exists failures]} {
  exit 1
}
puts "lane constraints: every name matches"
