# Hold ECO on the routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
define_process_corner -ext_model_index 0 X

# Ends that flat timing reads short
# Flat timing counts the input budgets from the mean clock arrival of every register, and at
# the fast corner the lanes' registers pull that mean about 30 ps ahead of the top's own. Port
# 0's read data registers are clocked about 60 ps after that mean, so their inputs need the
# most delay. Flat timing of rse_top-47 with the lanes of rse_lane-23 (flat-21) read these
# three ends at -2.6, +0.2 and +1.7 ps of hold at the fast corner, where the top alone reads
# them about 30 ps better, so the route stage's repair left them. Each gets one BUFx2 ahead of
# its data pin, which the report below reads as about 30 ps more hold at the fast corner.
set ends {
  {g_port\[0\].u_port_in.beat_data\[498\]$_DFF_P_}
  {g_port\[0\].u_port_in.beat_data\[481\]$_DFF_P_}
  {g_port\[0\].u_port_in.beat_data\[461\]$_DFF_P_}
}
set block [ord::get_db_block]
set pins {}
foreach name $ends {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold eco: no register $name"
  }
  lappend pins [sta::db_to_sta_pin [$inst findITerm D]] [$inst findITerm D]
}

# The lanes' pins read their parasitics right only once the extraction has gone through a SPEF
# file, as in the stage reports.
proc report_ends {label pins} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TOP_ECO_RESULTS)/5_route_$label.spef
  read_spef $::env(TOP_ECO_RESULTS)/5_route_$label.spef
  foreach {pin iterm} $pins {
    puts [format "hold eco %s: %s hold %.1f ps (fast), setup %.1f ps (slow)" $label \
      [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts [format "hold eco %s: setup wns %.1f ps (slow), hold wns %.1f ps (fast), %.1f ps (slow)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_ends before $pins

# Buffers, placed and routed
# The buffers go in where fillers stand, so the fillers come out first and are put back once
# the new cells are legal. Every other cell is locked, so that only the new ones move.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental
set index 0
foreach {pin iterm} $pins {
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_eco_$index \
    -net_name hold_eco_net_$index
  incr index
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

# Router options as the route step sets them
set route_args [list -output_drc $::env(TOP_ECO_REPORTS)/5_route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

set file [open $::env(TOP_ECO_REPORTS)/5_route_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
if {$markers > 0} {
  error "hold eco: $markers routing markers left"
}

report_ends after $pins
orfs_write_db $::env(TOP_ECO_RESULTS)/5_route.odb
