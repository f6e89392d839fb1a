# INSERT_PEAK ECO on the routed top

source flow/lib/flow.tcl

# Load the routed top that the ECO starts from
set ::clock_tree_built 1
read_platform
read_db $::env(ECO_START)
read_constraints
set_layers
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
set report_dir [file join $build_dir eco]
file mkdir $report_dir
source [file join $level_dir route.tcl]
set block [ord::get_db_block]

# Note every net's pins, to find the nets whose wires must go
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# Count the fillers of every flavour as physical cells
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
}
set start_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_masters} {
        dict set start_names [$inst getName] [[$inst getMaster] getName]
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
puts "eco: [llength [$block getInsts]] cells and [dict size $pins_before] nets in the start database"

# Time the routed wires of the start
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set start_spef [file join $report_dir start.spef]
write_spef $start_spef
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
report_to start.rpt {
    puts "start database"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Names of the netlist, as the database escapes them
proc database_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
    foreach candidate [list $name [database_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    fail "the patch names cell $name, which the database lacks"
}
proc find_net {name} {
    foreach candidate [list $name [database_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "the patch names net $name, which the database lacks"
}

# Net that a patch connection names, made for a new one
proc patch_net {target} {
    lassign $target kind name
    switch $kind {
        net {
            return [find_net $name]
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        default {
            fail "the patch connects to $kind $name, which the ECO does not make"
        }
    }
}

# Patch steps, in the order that the patch file gives them
set eco_cells {}
set eco_registers {}
proc make_cell {name master place} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $::block $library_master [database_name $name]]
    if {$inst eq "NULL"} {
        fail "cannot make cell $name"
    }
    lassign $place x y
    $inst setLocation [expr {$x - [$library_master getWidth] / 2}] [expr {$y - [$library_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}
proc eco_register {name master pins place} {
    if {![dict exists $::scan_twins $master]} {
        fail "register $name is a $master, which has no scan twin"
    }
    set inst [make_cell $name [dict get $::scan_twins $master] $place]
    dict for {pin target} $pins {
        if {[lindex $target 0] eq "clock"} {
            dict set ::register_clocks $inst [lindex $target 1]
            continue
        }
        [$inst findITerm $pin] connect [patch_net $target]
    }
    lappend ::eco_registers $inst
}
proc eco_cell {name master pins place} {
    set inst [make_cell $name $master $place]
    dict for {pin target} $pins {
        if {[lindex $target 0] ne "open"} {
            [$inst findITerm $pin] connect [patch_net $target]
        }
    }
}
proc eco_rewire {name pin target} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "cell $name has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [patch_net $target]
}
proc eco_port {name target} {
    fail "the patch drives port $name anew, which the ECO does not make"
}
set removed_cells {}
proc eco_remove {name} {
    set inst [find_inst $name]
    lappend ::removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}

# Apply the patch in an incremental global route
remove_fillers
global_route -start_incremental
set register_clocks [dict create]
source $::env(ECO_PATCH)
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    if {$inst ni $eco_cells} {
        lappend start_cells $inst
    }
}
puts "eco: [llength $eco_registers] registers and [expr {[llength $eco_cells] - [llength $eco_registers]}] cells added, [llength $removed_cells] removed, $emptied nets left empty"

# Places of the cells, for the nearest register on a clock
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Clock each new register from the leaf net of the nearest register on the
# same clock, outside any clock gate
set trunk_registers [dict create]
foreach inst [scan_flops] {
    if {$inst ni $eco_registers && [clock_gate_of $inst] eq ""} {
        dict lappend trunk_registers [clock_root $inst] $inst
    }
}
proc nearest {inst candidates} {
    lassign [dict get $::placed $inst] x y
    set best NULL
    set best_distance {}
    foreach candidate $candidates {
        lassign [dict get $::placed $candidate] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}
# A leaf net takes a new register only while under the fanout limit of
# the constraints
set stream [open [lindex $sdc_files 0]]
if {![regexp -line {^set_max_fanout\s+(\d+)} [read $stream] -> fanout_limit]} {
    fail "the constraints set no fanout limit"
}
close $stream
dict for {inst clock} $register_clocks {
    if {![dict exists $trunk_registers $clock]} {
        fail "no register sits on the trunk of $clock"
    }
    set candidates {}
    foreach peer [dict get $trunk_registers $clock] {
        if {[llength [[[scan_pin $peer clock] getNet] getITerms]] <= $fanout_limit} {
            lappend candidates $peer
        }
    }
    set peer [nearest $inst $candidates]
    if {$peer eq "NULL"} {
        fail "every leaf net of $clock is at the fanout limit"
    }
    [scan_pin $inst clock] connect [[scan_pin $peer clock] getNet]
    if {[clock_root $inst] ne $clock || [clock_gate_of $inst] ne ""} {
        fail "[$inst getName] is not clocked from the ungated trunk of $clock"
    }
    puts "eco: [$inst getName] clocked beside [$peer getName] on [[[scan_pin $peer clock] getNet] getName]"
}

# Chain length through a scan flop
# The walk goes back through buffers and inverters to the chain's port,
# and on along each flop's output to the next scan input or scan output.
proc chain_position {inst} {
    set count 1
    set current $inst
    set port ""
    for {set step 0} {$step < 1000 && $port eq ""} {incr step} {
        set net [[scan_pin $current input] getNet]
        while {1} {
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            if {$port ne ""} {
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                fail "the chain through [$inst getName] has an undriven scan input"
            }
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] in [dict values $::scan_twins]} {
                incr count
                set current $cell
                break
            }
            set input NULL
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            set net $input
        }
    }
    return [list $port $count]
}
proc chain_after {inst} {
    set count 0
    set current $inst
    for {set step 0} {$step < 1000} {incr step} {
        set next NULL
        set frontier [list [[scan_pin $current output] getNet]]
        for {set depth 0} {$depth < 4 && $next eq "NULL" && [llength $frontier]} {incr depth} {
            set following {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $current || ![$iterm isInputSignal]} {
                        continue
                    }
                    set cell [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq [dict get $::scan_flop_pins input] && [[$cell getMaster] getName] in [dict values $::scan_twins]} {
                        set next $cell
                        break
                    }
                    if {[regexp {^(BUF|INV|HB|AND)} [[$cell getMaster] getName]]} {
                        foreach out [$cell getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend following [$out getNet]
                            }
                        }
                    }
                }
            }
            set frontier $following
        }
        if {$next eq "NULL"} {
            return $count
        }
        incr count
        set current $next
    }
    fail "the chain after [$inst getName] does not end"
}

# Put the new registers into the nearest chain of their clock
# They go in front of the nearest scan flop on the trunk of that clock, in
# the order of their names, so the chain gains exactly their number.
set scan_enable_net NULL
set insertions {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $eco_registers] {
    set clock [dict get $register_clocks $inst]
    dict lappend insertions $clock $inst
}
set chain_report {}
dict for {clock registers} $insertions {
    set anchor [nearest [lindex $registers 0] [dict get $trunk_registers $clock]]
    lassign [chain_position $anchor] port before
    set after [chain_after $anchor]
    set length [expr {$before + $after + [llength $registers]}]
    if {$length > $scan_chain_limit} {
        fail "the chain of $port would hold $length flops, over $scan_chain_limit"
    }
    set previous [[scan_pin $anchor input] getNet]
    [scan_pin $anchor input] disconnect
    foreach inst $registers {
        [scan_pin $inst input] connect $previous
        [scan_pin $inst enable] connect [[scan_pin $anchor enable] getNet]
        set previous [flop_output_net $inst]
    }
    [scan_pin $anchor input] connect $previous
    regexp {\[([0-9]+)\]} $port -> chain
    lappend chain_report $chain $length
    puts "eco: [llength $registers] registers put into chain $chain ahead of [$anchor getName], which now holds $length flops"
}

# Keep every start cell where it is and as it is
set start_status [dict create]
foreach inst $start_cells {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
set_dont_touch [get_cells -quiet *]
foreach inst $eco_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
detailed_placement
check_placement -verbose
file delete -force [file join $report_dir congestion.rpt]
global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]

# Repair on the global routes; only new buffers may go in
# The start cells are locked and untouchable. Setup and hold are repaired
# only where a path lies under the margins that the start was repaired to,
# since hold repair also pads paths that merely meet hold narrowly, on
# nets that the ECO never touched.
estimate_parasitics -global_routing
set eco_pins [get_pins -of_objects [get_cells [lmap inst $eco_cells {$inst getName}]]]
report_to placed.rpt {
    puts "new cells placed and routed globally"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -through $::eco_pins -format full_clock_expanded -digits 1
    report_checks -path_delay min -through $::eco_pins -format full_clock_expanded -digits 1
}
global_route -start_incremental
repair_design
set setup_margin 10
puts "eco: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on the global routes"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
}
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, and route again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets with new pins"
file delete -force [file join $report_dir congestion.rpt]
global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
check_overflow [file join $report_dir congestion.rpt]
source flow/lib/detail_route.tcl
set violations [route_in_detail [file join $report_dir drc.rpt]]
puts "flow: $violations router violations left after the ECO"
report_to antenna.rpt {check_antennas -verbose}

# Give the start cells their status back, and fill the rows again
unset_dont_touch [get_cells -quiet *]
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
filler_placement $route_fill_masters
check_placement -verbose
check_macros
check_supplies

# Write the chains that changed, and the cells added and removed
set out [open [file join $report_dir scan_chains.rpt] w]
set in [open [file join [file dirname [file dirname $::env(ECO_START)]] global_place scan_chains.rpt]]
foreach line [split [string trim [read $in]] \n] {
    lassign $line index clock length
    if {[dict exists $chain_report $index]} {
        set length [dict get $chain_report $index]
    }
    puts $out "$index\t$clock\t$length"
}
close $in
close $out
set added {}
set resized {}
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $filler_masters} {
        continue
    }
    dict set kept $name 1
    if {![dict exists $start_names $name]} {
        lappend added "$name $master"
    } elseif {[dict get $start_names $name] ne $master} {
        lappend resized "$name [dict get $start_names $name] $master"
    }
}
set removed {}
dict for {name master} $start_names {
    if {![dict exists $kept $name]} {
        lappend removed "$name $master"
    }
}
set out [open [file join $report_dir changes.rpt] w]
foreach {title items} [list added $added removed $removed resized $resized] {
    puts $out "$title [llength $items]"
    foreach item [lsort $items] {
        puts $out "  $item"
    }
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed and [llength $resized] resized, fillers aside"

save_stage eco
