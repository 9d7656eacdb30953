# Timing view of the routed lane at one corner, and the abstract
set corner $::env(LANE_VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of this corner from the lane's sign-off run. The top's sign-off judges the lane's
# clock pin by the view's minimum period, and the flow's own extraction reads the worst lane
# path about 7 ps slower than sign-off does (-2.8 ps against +3.8 ps in rse_lane-23).
read_spef $::env(LANE_VIEW_SPEF)

# The flow's constraints leave the test controls free, so the view keeps the scan arcs that
# the top's shift mode times. The driving cells are left out, since the view writer would
# count them into every arc and the top drives the pins with its own cells.
set ::rse_view_sdc 1
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]

set out $::env(LANE_VIEW_DIR)
write_timing_model -library_name rse_lane_$corner -cell_name rse_lane $out/rse_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rse_lane.lef

  # The east lanes place the same abstract mirrored about the vertical axis (MY), which the
  # LEF has to allow.
  set file [open $out/rse_lane.lef]
  set text [read $file]
  close $file
  regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY Y ;\n" text
  set file [open $out/rse_lane.lef w]
  puts -nonewline $file $text
  close $file
}
