# Top timing, sizes and clock arrivals at a stage after the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE_SDC)
set_propagated_clock [all_clocks]
switch $::env(TOP_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
    read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
  }
}
set clock_tree_built 1
source $::env(TOP_FLOW_SDC)

# Setup and hold at both corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  puts [format "top timing %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
    $corner $setup $total $hold $hold_total]
}

# Clock arrival at the spine's registers and at the lanes' clock pins. A lane's own registers
# follow its pin by the view's clock tree path.
set lane_clocks [get_pins -of_objects [get_cells -filter "ref_name == rse_lane" *] -filter "name == clk"]
set registers [::clock_arrival::sinks clk]
foreach corner {slow fast} {
  set latencies [dict values [dict get $registers $corner]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set lane_times {}
  foreach pin $lane_clocks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    lappend lane_times [format "%s %.1f" [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
  puts [format "top clock %s: registers %.1f to %.1f ps (mean %.1f), lane pins %s" $corner \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean [join $lane_times ", "]]
}

# Paths for the run record
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 100 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 100 -format end -digits 1

# Sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set hold_buffers 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "top size: %d cells, %d SLVT (%.1f%%), %d hold buffers, cell area with taps %.0f um2, utilization %.1f%% of the core less the lanes, die %.3f x %.3f um" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_buffers $std_area \
  [expr {100.0 * $std_area / ($core_area - $macro_area)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
