# Static drop of the top with each lane's current spread over its own supply straps
#
# Sign-off's drop analysis hangs the whole power of a hardened block on one node near the
# block's centre, so the top's mesh has to bring 82 mA into one point of each lane. In the
# layout that current is drawn all over the lane, through its M5 straps and the via stacks that
# reach every one of them. This analysis draws each lane's power in equal parts at a load every
# 5.4 um along each of its M5 straps of the net, which is what the lane's rows and macros do
# through the lane's own grid. The lane's rails, which tie its straps together, are left out,
# so a strap that the top feeds poorly shows its full drop here.
#
# Inputs (environment): DROP_DEF, DROP_LEFS, DROP_POWER (sign-off's per-instance power table),
# DROP_BLOCK_MW (a lane's power), DROP_SOURCES (the bump points), DROP_NET, DROP_LIMIT_PCT,
# DROP_OUT (folder for the generated load cell and the voltage table).

set net_name $::env(DROP_NET)
set out $::env(DROP_OUT)
set supply 0.7
file mkdir $out

# load cell
# One cell a net, as wide as a strap and with its only pin on M5, so that it joins the strap
# under it. It draws what set_inst_power gives it.
set file [open $out/drop_load.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail {VDD VSS} use {POWER GROUND} {
    puts $file "MACRO DROP_LOAD_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.27 ;"
    puts $file "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.054 0.27 ;\n    END\n  END $rail"
    puts $file "END DROP_LOAD_$rail"
}
puts $file "END LIBRARY"
close $file

set file [open $out/drop_load.lib w]
puts $file "library (drop_load) {\n  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
puts $file "  current_unit : \"1mA\" ;\n  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1,ff) ;\n  nom_voltage : $supply ;"
puts $file "  voltage_map (VDD, $supply) ;\n  voltage_map (VSS, 0.0) ;"
foreach rail {VDD VSS} type {primary_power primary_ground} {
    puts $file "  cell (DROP_LOAD_$rail) {\n    area : 0.0 ;\n    pg_pin ($rail) { voltage_name : $rail ; pg_type : $type ; }\n  }"
}
puts $file "}"
close $file

# layout
foreach lef [concat $::env(DROP_LEFS) [list $out/drop_load.lef]] {
    read_lef $lef
}
read_liberty $out/drop_load.lib
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
set m5 [$tech findLayer M5]
set m9 [$tech findLayer M9]

# Sheet resistance of each layer from the platform's wire resistance at minimum width, and the
# via resistances as the platform gives them, in ohms. M8 and M9 have no entry there and take
# M7's sheet resistance.
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# loads along the lanes' straps
set load_master [$db findMaster DROP_LOAD_$net_name]
set strap_copy [odb::dbSWire_create $net ROUTED]
set step [expr {round(5.4 * $dbu)}]
set loads 0
set blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match DROP_LOAD_* [[$inst getMaster] getName]]} {
        continue
    }
    incr blocks
    set outline [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    if {!$mirrored && [$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient], only R0 and MY are expected"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m5} {
                    continue
                }
                if {$mirrored} {
                    set x_low [expr {[$outline xMax] - [$shape xMax]}]
                    set x_high [expr {[$outline xMax] - [$shape xMin]}]
                } else {
                    set x_low [expr {[$outline xMin] + [$shape xMin]}]
                    set x_high [expr {[$outline xMin] + [$shape xMax]}]
                }
                set y_low [expr {[$outline yMin] + [$shape yMin]}]
                set y_high [expr {[$outline yMin] + [$shape yMax]}]
                odb::dbSBox_create $strap_copy $m5 $x_low $y_low $x_high $y_high STRIPE
                set x [expr {($x_low + $x_high) / 2 - 27}]
                for {set y [expr {$y_low + $step / 2}]} {$y + 270 < $y_high} {incr y $step} {
                    set load [odb::dbInst_create $block $load_master drop_load_[incr loads]]
                    $load setLocation $x $y
                    $load setPlacementStatus FIRM
                    [$load findITerm $net_name] connect $net
                }
            }
        }
    }
}
if {$blocks == 0 || $loads == 0} {
    puts "drop: no hardened block or no M5 strap of $net_name found"
    exit 1
}

# power of every instance
set file [open $::env(DROP_POWER)]
gets $file
set power {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "drop: unreadable power line: $line"
        exit 1
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file

set each [expr {$blocks * $::env(DROP_BLOCK_MW) * 1e-3 / $loads}]
set missing 0
set total 0.0
foreach inst [$block getInsts] {
    # The power table writes names without the DEF's escapes.
    set name [string map {\\ {}} [$inst getName]]
    if {[string match drop_load_* $name]} {
        set watts $each
    } elseif {[[$inst getMaster] isBlock]} {
        set watts 0.0
    } elseif {[dict exists $power $name]} {
        set watts [dict get $power $name]
    } else {
        incr missing
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
if {$missing} {
    puts "drop: $missing instances have no power in $::env(DROP_POWER)"
    exit 1
}
puts [format "drop: %d blocks, %d loads of %.1f uW, %.1f mW in all" $blocks $loads [expr {$each * 1e6}] [expr {$total * 1e3}]]

# bump points
# Each point is a 4 um square on M9, as sign-off takes them, and these are the net's only feed.
set file [open $::env(DROP_SOURCES)]
set text [read $file]
close $file
if {![regexp "sources.$net_name = (\\\[\[^\n\]*)" $text -> list]} {
    puts "drop: no sources.$net_name in $::env(DROP_SOURCES)"
    exit 1
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
if {[llength $points] == 0} {
    puts "drop: no M9 points for $net_name"
    exit 1
}
set feed [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $feed [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [expr {2 * $dbu}]
foreach {match x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "drop: $net_name fed at [expr {[llength $points] / 3}] points"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# worst drop and where
set file [open $out/$net_name.voltage.csv]
gets $file
set worst 0.0
set where ""
while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
        set worst $drop
        set where "$instance ($x, $y)"
    }
}
close $file
set percent [expr {100.0 * $worst / $supply}]
set verdict [expr {$percent <= $::env(DROP_LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "drop %s %s: %.2f%% (%.1f mV) at %s, limit %s%%" $net_name $verdict $percent [expr {$worst * 1e3}] $where $::env(DROP_LIMIT_PCT)]
if {$verdict ne "PASS"} {
    exit 1
}
