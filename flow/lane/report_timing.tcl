# Lane timing, sizes and clock arrivals at a stage after the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_STAGE).odb $::env(LANE_STAGE_SDC)
set_propagated_clock [all_clocks]
switch $::env(LANE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(LANE_STAGE).spef
    read_spef $::env(RESULTS_DIR)/$::env(LANE_STAGE).spef
  }
}
set clock_tree_built 1
source /opt/signoff/sdc.tcl

# Setup and hold at both corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  puts [format "lane timing %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
    $corner $setup $total $hold $hold_total]
}

# Macro inputs: hold and setup of the worst path into any SRAM data pin
set macro_inputs {}
set macro_clocks {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
foreach corner {slow fast} {
  set hold [lindex [find_timing_paths -path_delay min -corner $corner -to $macro_inputs] 0]
  set setup [lindex [find_timing_paths -path_delay max -corner $corner -to $macro_inputs] 0]
  puts [format "lane macro inputs %s: hold wns %.1f ps at %s, setup wns %.1f ps" $corner \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]] [get_property $setup slack]]
}

# Clock arrival at the registers and at the SRAM clock pins
proc arrival_range {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
set registers [::clock_arrival::sinks clk]
foreach corner {slow fast} {
  set latencies [dict values [dict get $registers $corner]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set macro_times {}
  foreach pin $macro_clocks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    lappend macro_times [expr {($early + $late) / 2}]
  }
  puts [format "lane clock %s: registers %.1f to %.1f ps (mean %.1f), SRAMs %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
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
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
# Hold buffers by what they delay: each is followed through any chain of hold buffers to
# the pins that it feeds
proc hold_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend sinks {*}[hold_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set kinds [dict create macro 0 scan 0 data 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set kind data
  foreach iterm [hold_sinks $inst] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind macro
    } elseif {[[$iterm getMTerm] getName] eq "SI" && $kind ne "macro"} {
      set kind scan
    }
  }
  dict incr kinds $kind
}
puts [format "lane hold buffers: %d before SRAM inputs, %d on scan links only, %d on other data paths" \
  [dict get $kinds macro] [dict get $kinds scan] [dict get $kinds data]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "lane size: %d cells, %d hold buffers, cell area with taps %.0f um2, utilization %.1f%% of the core less the macros" \
  $cells $hold_buffers $std_area [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
