# Timing view of the routed top at one corner, with the lanes read through their own views

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "handoff rse_top $corner liberty failed: missing $file"
    exit 1
  }
}

# Libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design rse_top
set lanes [get_cells -filter "ref_name == rse_lane" *]
if {[llength $lanes] != 4} {
  puts "handoff rse_top $corner liberty failed: [llength $lanes] lane instances, 4 expected"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The view writer would count the ports' driving cell into every arc, so the functional
# constraints are read from a copy without set_driving_cell. The scan controls are then freed,
# so that the view keeps the shift paths, as the lane's views do.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
set view_sdc $::env(HANDOFF_WORK)/rse_top_$corner.view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
puts "handoff rse_top $corner liberty: $dropped set_driving_cell lines left out"

set ::clock_tree_built 1
read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

write_timing_model -library_name rse_top_$corner -cell_name rse_top $out.part
if {![file exists $out.part] || [file size $out.part] == 0} {
  puts "handoff rse_top $corner liberty failed: no view written"
  exit 1
}
file rename -force $out.part $out
puts "handoff rse_top $corner liberty: [file size $out] bytes"
