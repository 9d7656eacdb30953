# Scan chains of the spine, stitched by location once the cells have places. The lanes' chains
# already run from their own scan ports, so only the scan inputs that nothing reads yet become
# chains here.
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
}

set inputs {}
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} {
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend inputs [$term getName]
    }
}
set inputs [lsort -dictionary $inputs]
set chains [llength $inputs]
set count [llength $flops]
if {$chains == 0} {
    utl::error FLW 941 "no free scan input for the spine's chains"
}
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > 1000} {
    utl::error FLW 942 "$count scan flops in $chains chains would make chains of $longest"
}

# Bands of equal count from north to south, one chain each. Inside a band the chain starts at
# the flop nearest the south edge, where the scan pins are, and each step goes to the nearest
# flop not yet taken. A step to a flop on another clock net counts 20 um longer than it is,
# because such a link crosses between gated branches of the tree, whose skew costs hold
# buffers, so the walk finishes a clock gate's group where it can.
set penalty [expr {20.0 * [$block getDbUnitsPerMicron]}]
set crossings 0
set by_height [lsort -integer -decreasing -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set remaining [lsort -integer -increasing -index 2 [lrange $by_height $first $last]]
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

# SDFH has QN only, so every flop passes on the complement of what it holds. A chain with an
# odd number of flops ends in an inverter, so every chain shifts out exactly what went in.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set freed {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach in_name $inputs order $bands {
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm [string map {scan_in scan_out} $in_name]]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "spine_chain_${chain}_in"]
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

    # The tie that held the output low is freed.
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend freed [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    set odd [expr {[llength $order] % 2}]
    set cell [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] "spine_chain_${chain}_out"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out_net
    set box [[lindex $order end 0] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    puts $report "chain $chain $in_name length [llength $order] output [expr {$odd ? {inverted} : {buffered}}]"
    foreach flop $order {
        puts $report "  [[lindex $flop 0] getName]"
    }
    incr chain
}
close $report

# Ties and buffers left without loads
set removed 0
while {[llength $freed]} {
    set inst [$block findInst [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$inst eq "NULL"} {
        continue
    }
    set loads 0
    set inputs_of {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs_of $net
        }
    }
    if {$loads} {
        continue
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs_of {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend freed [[$iterm getInst] getName]
            }
        }
    }
}
global_connect
utl::info FLW 943 "$count scan flops in $chains spine chains of at most $longest, $crossings links between clock nets; $removed idle ties and buffers removed"
