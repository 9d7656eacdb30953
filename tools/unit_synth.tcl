# gatesyn script for the size report by unit: gatesyn unit_synth.tcl TOP OUT_DIR SDC THREADS BORDERS
lassign $argv top out_dir sdc threads borders
file mkdir $out_dir
set_thread_count $threads

# Libraries
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Rules
# The register rules are those of synth.tcl, so that the registers come out as in the
# netlist that the layout uses. Every module but the clock gate wrappers stays as a level.
# With joint borders, logic is optimised across the levels and only then grouped back into
# modules, and logic that serves several units falls to their parent. With borders apart,
# nothing crosses a level, so each unit keeps its own logic and the inverters behind its
# output flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
switch $borders {
  joint { set_keep_hierarchy -all -min_size 10 -across }
  apart { set_keep_hierarchy -all -min_size 10 -in_place }
  default { error "borders must be joint or apart, not $borders" }
}

# Sources
set rtl_options [list -top $top]
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $env(SYNTH_SOURCES)

# Constraints
# The clock gate wrappers are flattened (-min_size 10) so that the top's lite_clk finds its
# gate output pin. The lane's macro clock pins lie behind the kept SRAM wrappers and match
# nothing here (SDC-002), so the lane's macros lose their clock offset and these netlists
# serve for sizes only.
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

# Build
synthesize
report_results
write_netlist $out_dir/$top.v

# Cells by module
report_cell_usage
