# Constraints of one level in one mode, written out as the timer applies them to the routed level

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "handoff $level $mode sdc failed: missing $file"
    exit 1
  }
}

# Libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Constraints
# They are read after the tree, from the project's root, as sign-off reads them, so that the port
# budgets count from a register clock pin of this layout and the written file sources nothing.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $out.part
if {![file exists $out.part] || [file size $out.part] == 0} {
  puts "handoff $level $mode sdc failed: nothing written"
  exit 1
}
file rename -force $out.part $out
puts "handoff $level $mode sdc: [llength [all_clocks]] clocks, [file size $out] bytes"
