# Early abstract of the lane for the top, from the lane's placed or floorplanned database: the LEF
# and the timing view of one corner a session. The lane's constraints are read without their
# driving cells, which the view writer would otherwise count into every arc.
foreach lib $::env(LANE_ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ABSTRACT_DB)
set ::rse_view_sdc 1
read_sdc $::env(LANE_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(LANE_ABSTRACT_OUT)
write_timing_model -library_name rse_lane_$::env(LANE_ABSTRACT_CORNER) \
    $out/rse_lane_$::env(LANE_ABSTRACT_CORNER).lib
if {$::env(LANE_ABSTRACT_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rse_lane.lef
}
