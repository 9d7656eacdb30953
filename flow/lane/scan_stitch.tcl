# Scan chains stitched by location once the cells have places
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The pins are fixed, so the flow skips its placement without them. A quick one stands in, so
# that the chains follow the cells' places, and the timing-driven placement that follows sees
# the chains and buffers the scan ports with the others.
global_placement -density [place_density_with_lb_addon] -overflow 0.3

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  }
}
set ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  $term getName
}]]
set chains [llength $ports]
set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > 1000} {
  utl::error FLW 931 "$count scan flops in $chains chains would make chains of $longest"
}

# Bands of equal count from north to south, one chain each. Inside a band the chain starts at
# the flop nearest the east edge, where its ports are, and each step goes to the nearest flop
# not yet taken. A step to a flop on another clock net (another clock gate's group) counts
# 20 um longer than it is: such a link crosses between gated branches of the tree, and their
# skew cost a hold buffer on one such link in three, so the walk finishes a group where it can.
set penalty [expr {20.0 * $dbu}]
set crossings 0
set by_height [lsort -integer -decreasing -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set remaining [lsort -integer -decreasing -index 1 [lrange $by_height $first $last]]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set order [list $current]
  while {[llength $remaining]} {
    lassign $current inst x y clock
    set best 0
    set best_cost Inf
    set index 0
    foreach flop $remaining {
      set cost [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {[lindex $flop 3] ne $clock} {
        set cost [expr {$cost + $penalty}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    if {[lindex $current 3] ne $clock} {
      incr crossings
    }
    lappend order $current
  }
  lappend bands $order
}

# Bands go to the scan ports in the same north-to-south order as the pins.
proc pin_height {term} {
  set y 0
  foreach pin [$term getBPins] {
    set y [[$pin getBBox] yMin]
  }
  return $y
}
set by_pin [lsort -integer -decreasing -index 1 [lmap name $ports {
  list $name [pin_height [$block findBTerm $name]]
}]]

proc net_of {block term_net name} {
  if {$term_net ne "NULL"} {
    return $term_net
  }
  return [odb::dbNet_create $block $name]
}

# SDFH has QN only, so every flop passes on the complement of what it holds. A chain with an
# odd number of flops gets an inverter before its output, so every chain shifts out exactly
# what was shifted in.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set freed {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach pair $by_pin order $bands {
  set in_name [lindex $pair 0]
  set out_name [string map {scan_in scan_out} $in_name]
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]
  set previous [net_of $block [$in_term getNet] "scan_chain_${chain}_in"]
  if {[$in_term getNet] eq "NULL"} {
    $in_term connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }

  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend freed [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  set odd [expr {[llength $order] % 2}]
  set cell [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] "scan_chain_${chain}_out"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $out_net
  set box [[lindex $order end 0] getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  puts $report "chain $chain $in_name $out_name length [llength $order] output [expr {$odd ? {inverted} : {buffered}}]"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
  incr chain
}
close $report

# The ties and buffers that held the scan outputs low have no loads now.
set removed 0
while {[llength $freed]} {
  set inst [$block findInst [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$inst eq "NULL"} continue
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$loads} continue
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend freed [[$iterm getInst] getName]
      }
    }
  }
}
# The new output cells join the supplies that the grid step connected.
global_connect
utl::info FLW 932 "$count scan flops in $chains chains of at most $longest, $crossings links between clock nets; $removed idle ties and buffers removed"
