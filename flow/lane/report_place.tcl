# Placed lane: timing, sizes and the checks that stop CI, then the DEF and netlist
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_STAGE).odb 3_place.sdc
estimate_parasitics -placement
set out $::env(LANE_OUT)
set failures {}

# Timing at both corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  puts [format "lane timing %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner $setup $total $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1

# Constraints: no endpoint may go untimed
# check_setup reports its findings as lines that start with "Warning:", and a timing update
# may add library notes to the same file, which are passed over.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out.check_setup.txt
set file [open $out.check_setup.txt]
set gaps [lsearch -all -inline -glob [split [read $file] "\n"] "Warning:*"]
close $file
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  lappend failures "check_setup reports untimed or unclocked points"
}

# Sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "lane size: %d cells, %d SLVT (%.1f%%), cell area with taps %.0f um2, macros %.0f um2, core %.0f um2" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $std_area $macro_area $core_area]
puts [format "lane utilization: %.1f%% of the core less the macros" [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
if {$slvt > 0.28 * $cells} {
  lappend failures "SLVT share over 28%"
}

# Macros: placed and fixed, R0 or MY, inside the core and apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}

# Supplies: every supply pin on its net, and each net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# Layout for the project's checks and sign-off, netlist for the equivalence check
write_def $out.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $out.v

if {[llength $failures]} {
  foreach failure $failures {
    puts "lane check failed: $failure"
  }
  file delete $out.def
  exit 1
}
puts "lane checks passed"
