# gatesyn script for one level: gatesyn synth.tcl TOP OUT_DIR SDC THREADS, lists in SYNTH_*
lassign $argv top out_dir sdc threads
file mkdir $out_dir
set_thread_count $threads

# Libraries
# Cells come first, since the first file sets the units, and the macros' views last.
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef [expr {[info exists env(SYNTH_LEF)] ? $env(SYNTH_LEF) : {}}] {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Rules
# Registers keep the names and the polarity of the RTL, so that the sign-off RTL check and
# the equivalence check pair them one to one. Clock gates are instances and stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set rtl_options [list -top $top]
foreach dir [expr {[info exists env(SYNTH_INCLUDES)] ? $env(SYNTH_INCLUDES) : {}}] {
  lappend rtl_options -include $dir
}
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $env(SYNTH_SOURCES)

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

# Build
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v

# Reports
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 3
