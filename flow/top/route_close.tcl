# The router can stop with a marker or two left where more nets meet than there are tracks
# (the spine's north-east corner, under port 1's read data). A further call goes on from the
# wires that it left, so the router is called again, at most three times, until its report
# holds no marker.
proc close_route {} {
    for {set call 0} {$call < 3} {incr call} {
        set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
        set markers [regexp -all {violation type:} [read $file]]
        close $file
        if {$markers == 0} {
            return
        }
        puts "top route: $markers markers left, routing again"
        detailed_route {*}$::all_args
    }
}
close_route

# Inputs as flat timing counts them
# Flat timing counts the port budgets from the mean arrival of every register, the lanes'
# among them, and reads the main clock's inputs about 28 to 38 ps later than this level does,
# where the constraints allow 20 ps (f1_awready into port 1's write data gate: +15 ps here at
# its budget and -13.0 ps flat, runs rse_top-25 and flat-09). The repairs on extracted wires
# below therefore see these inputs 20 ps later again, and their constraints are set back
# before the clock delays. The hold repair sees them too: in rse_top-26 it put a hold buffer
# at f0_arready, which left the fill arbiter's gate enable 3.6 ps short in flat timing.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set outside [at_mean_arrival clk]
set fabric_in [get_ports -filter "direction == input" {f0_* f1_*}]
set snoop_in [get_ports -filter "direction == input" snp_*]
set_input_delay {*}$outside -max 440 $fabric_in
set_input_delay {*}$outside -max 540 $snoop_in
set_input_delay {*}$outside -max 440 [get_ports lite_clken]

# The same mean arrival is earlier at the fast corner in flat timing, because the lanes'
# registers are clocked up to 38 ps before the top's there, so inputs reach the top's
# registers sooner. The hold repairs below see these inputs 20 ps earlier, and the
# constraints are set back with the late ones. Because the repair takes only the ends that
# miss, f0_rdata[498] into port 0's beat register, which this level reads about 30 ps better
# than flat timing, kept its five buffers and reads -2.6 ps flat (runs rse_top-47, flat-21).
set_input_delay {*}$outside -min -20 $fabric_in
set_input_delay {*}$outside -min -20 $snoop_in
set_input_delay {*}$outside -min -20 [get_ports lite_clken]

# Repair on extracted wires. The detailed route step applies no dont-use list, and without it
# the repair took the barred hold buffers (HB1xp67, HB2xp67), so the list is set first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_ROUTED_REPAIR)

# Sign-off asks for a buffer at every port that switches, and the repairs take out port
# buffers that do not pay for themselves, which left three inputs driving logic directly
# (f0_wready, f1_rvalid, lite_wdata[4]). Each such input gets a buffer back, and its net is
# routed again. No repair runs after this, so the buffer is sized for the longest of these
# nets: a BUFx2 on f0_arready (28 fF up the spine to the fill arbiter's clock gate) left that
# enable 18.6 ps short at sign-off.
set block [ord::get_db_block]
set direct {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            lappend direct [$net getName]
            break
        }
    }
}
puts "top route: [llength $direct] inputs without a buffer: $direct"
if {[llength $direct]} {
    global_route -start_incremental
    foreach name $direct {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -net $name -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name port_buffer
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# A clock gate stands at the root of its branch, about 200 ps ahead of the registers whose
# mean arrival the port budgets count from, so an enable that comes from an input has little
# time. Where the repair leaves such an enable short of setup (f1_wready into port 1's write
# data gate missed by 9.2 ps in run rse_top-18, and by 8.5 ps in flat timing), the gate takes
# the LVT flavour of its cell, whose enable setup is about 15 ps shorter at the slow corner.
# The flavours share one footprint and pin layout, so nothing is placed or routed again.
# Sign-off's extraction reads such a path up to 10 ps slower than the router's (port 1's
# steering data gate from its beat register: +5.1 ps here and -4.6 ps in flat timing, run
# rse_top-30), so a gate within 15 ps of its setup is moved as well.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set gate_margin 15
set swapped {}
foreach pin [get_pins -hierarchical *u_icg/ENA] {
    if {[get_property $pin slack_max] >= $gate_margin} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set faster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    if {$faster ne "NULL"} {
        $inst swapMaster $faster
        lappend swapped [$inst getName]
    }
}
puts "top route: [llength $swapped] clock gates moved to LVT: $swapped"

# Registers that start late paths
# The same holds for the register that launches such an enable: port 0's beat register, an
# RVT scan flop, drove the steering data gate's enable 12.0 ps short of setup once placed for
# 90% of the routing capacity (trial rse_top-31). Its path starts at the north edge and runs
# down the spine through ten repeaters, and the repairs do not size or swap scan flops, since
# the scan swap chose them. A scan flop that starts a path within a margin of setup, on any
# path to an end and not only the worst, takes the next faster flavour of its cell, LVT for
# RVT and SLVT for LVT, each about 20 ps and 10 ps faster from clock to output at the slow
# corner and on the same footprint, so nothing is placed or routed again. Its outputs then
# reach their ends sooner, and the hold repair after it puts back delay only where an end
# misses hold and setup has room for it. Sign-off's extraction and flat timing read such a
# path 10 to 12 ps slower than the router's (+13.2 ps in the flow, +1.5 ps at sign-off and +1.4 ps
# flat in run rse_top-34, with a margin of 15 ps and LVT only), so the margin is 25 ps. The
# flavour also changes the loads and so the slack of paths that start at other registers, so
# the search is made again after each repair, three times at most.
set launch_margin 25
set moved {}
for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_late.spef
    read_spef $::env(RESULTS_DIR)/5_2_late.spef
    set launchers [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $launch_margin -group_path_count 1000 \
            -endpoint_path_count 50 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
            continue
        }
        set ref [get_property $cell ref_name]
        if {([string match SDF*_R $ref] || [string match SDF*_L $ref]) \
                && ![dict exists $launchers [get_full_name $cell]]} {
            dict set launchers [get_full_name $cell] [list [sta::sta_to_db_inst $cell] [format "%s at %.1f ps" \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]]
        }
    }
    # The cells change only once the paths have all been read.
    set count [llength $moved]
    dict for {name start} $launchers {
        lassign $start inst path
        set master [[$inst getMaster] getName]
        if {[string match *_L $master]} {
            set faster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        } else {
            set faster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
        }
        if {$faster ne "NULL"} {
            puts "top route: $name starts $path"
            $inst swapMaster $faster
            lappend moved $name
        }
    }
    if {[llength $moved] == $count} {
        break
    }
    source $::env(TOP_LATE_REPAIR)
}
puts "top route: [llength $moved] moves of registers that start late paths to a faster flavour: $moved"

# One more repair of the inputs by sizing and threshold swaps, and their constraints back
source $::env(TOP_INPUT_REPAIR)
set_input_delay {*}$outside -max 420 $fabric_in
set_input_delay {*}$outside -max 520 $snoop_in
set_input_delay {*}$outside -max 420 [get_ports lite_clken]
set_input_delay {*}$outside -min 0 $fabric_in
set_input_delay {*}$outside -min 0 $snoop_in
set_input_delay {*}$outside -min 0 [get_ports lite_clken]

# Late inputs into early registers
# A register near the clock root is clocked up to 60 ps before the registers' mean arrival,
# from which the port budgets count, and an input from the far side of the die can then reach
# it late: f1_awready into the snoop unit's ready register read -11.4 ps here and -18.5 ps in
# flat timing (run rse_top-24), and the routed repair left it at -1 ps. Such a register gets
# delay buffers before its clock pin, one for each 18 ps that its path lacks of the target,
# where its hold and its own outputs have that much and 15 ps more to spare. The target is above
# zero because flat timing reads these inputs later than this level does.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set target 15
set skewed {}
set edits {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -slack_max $target \
        -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {![string match *DF* [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set need [expr {$target - [get_property $path slack]}]
    set hold [get_property $pin slack_min]
    set launch [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {$hold < $need + 15 || $launch < $need + 15} {
        puts "top route: [get_full_name $cell] needs $need ps of clock delay, hold $hold ps, launch $launch ps: left"
        continue
    }
    dict set edits [get_full_name $clock_pin] [expr {int(ceil($need / 18.0))}]
}
if {[dict size $edits] > 0} {
    global_route -start_incremental
    dict for {name count} $edits {
        set db_pin [sta::sta_to_db_pin [get_pins $name]]
        set net [$db_pin getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
                -buffer_name skew_buffer -net_name skew_net
            [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
        }
        lappend skewed "$name ($count)"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
puts "top route: [llength $skewed] registers given a later clock: $skewed"
puts "top route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps after the clock delays"

# The route is closed again where the repair or the buffers left markers.
close_route
