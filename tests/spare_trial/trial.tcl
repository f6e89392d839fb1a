# Spare-cell trial on the routed top

source flow/lib/flow.tcl

# Load the routed top
set ::clock_tree_built 1
set start_dir [file join build $top final]
read_platform
read_db [file join $start_dir $top.odb]
read_constraints
set_layers
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
hook eco_begin
set report_dir [file join $build_dir final]
file mkdir $report_dir
source [file join $level_dir route.tcl]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Read the start's extracted wires, for the leaves' slews
foreach corner {slow fast} {
    read_spef -corner $corner [file join $start_dir $top.spef]
}

# Note the layout before the change
source flow/lib/metal_change.tcl
note_fillers
note_layout
puts "trial: [dict size $cells_before] cells and [dict size $pins_before] nets in the routed top"

# Places and distances in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {hypot($ax - $bx, $ay - $by)}]
}
proc register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Find the status registers on the ungated core clock
set status_registers {}
foreach inst [scan_flops] {
    if {[string match u_status.* [$inst getName]] && [clock_root $inst] eq "clk_core" && [clock_gate_of $inst] eq ""} {
        lappend status_registers $inst
    }
}
if {![llength $status_registers]} {
    fail "no status register on the ungated clk_core tree"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $status_registers {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set status_centre [list [expr {$sum_x / [llength $status_registers]}] [expr {$sum_y / [llength $status_registers]}]]
puts "trial: [llength $status_registers] status registers on the ungated clk_core tree, centred at [format {%.1f %.1f} {*}$status_centre] um"

# Pick the spare group nearest to them, by the mean of its cells' centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set group {}
set group_distance {}
dict for {candidate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set candidate_distance [distance $status_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
    if {$group eq "" || $candidate_distance < $group_distance} {
        set group $candidate
        set group_distance $candidate_distance
        set group_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
}
if {$group eq ""} {
    fail "the top has no spare group"
}
set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
set spare_flops {}
set spare_gate NULL
set spare_xors {}
foreach inst $members {
    switch -regexp -- [[$inst getMaster] getName] {
        {^SDFH} {lappend spare_flops $inst}
        {^ICG} {set spare_gate $inst}
        {^XOR2} {lappend spare_xors $inst}
    }
}
if {[llength $spare_flops] != 2 || $spare_gate eq "NULL" || ![llength $spare_xors]} {
    fail "group $group lacks its two flops, its clock gate or an XOR2"
}
lassign $spare_flops flop_a flop_b
puts "trial: group $group, [llength $members] cells centred at [format {%.1f %.1f} {*}$group_centre] um, [format %.1f $group_distance] um from the status registers"

# Find the leaves of the ungated clk_core tree
# A leaf is a net driven by a buffer or inverter whose loads are all
# registers, and it is ungated when buffers and inverters alone lead back
# to the clock port.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp $::repeater_pattern [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [loads $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp $::repeater_pattern [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks [loads $net]
    if {![llength $sinks]} {
        continue
    }
    set all_registers 1
    foreach iterm $sinks {
        if {![register [$iterm getInst]]} {
            set all_registers 0
            break
        }
    }
    if {$all_registers && [ungated_root $net] eq "clk_core"} {
        lappend leaves $net
    }
}
puts "trial: [llength $leaves] leaves on the ungated clk_core tree"

# Take the nearest leaf that fits
# The screen uses the start's extracted wires with 10 ps to spare for the
# new pin and wire; the routed change is measured again at the end.
set stream [open [lindex $sdc_files 0]]
if {![regexp -line {^set_max_fanout\s+(\d+)} [read $stream] -> fanout_limit]} {
    fail "the constraints set no fanout limit"
}
close $stream
set leaf_slew_screen [expr {$clock_max_slew - 10.0}]
set added_loads [dict create]
proc nearest_leaf {inst} {
    set best NULL
    set best_distance {}
    foreach net $::leaves {
        set fanout [expr {[llength [loads $net]] + ([dict exists $::added_loads $net] ? [dict get $::added_loads $net] : 0) + 1}]
        if {$fanout >= $::fanout_limit || [leaf_slew $net] > $::leaf_slew_screen} {
            continue
        }
        set leaf_distance [distance [centre $inst] [centre [[net_driver $net] getInst]]]
        if {$best eq "NULL" || $leaf_distance < $best_distance} {
            set best $net
            set best_distance $leaf_distance
        }
    }
    if {$best eq "NULL"} {
        fail "no leaf of the ungated clk_core tree fits [$inst getName]"
    }
    dict incr ::added_loads $best
    puts "trial: leaf [$best getName] for [$inst getName], [format %.1f $best_distance] um away, [llength [loads $best]] loads, [format %.1f [leaf_slew $best]] ps at SS before"
    return $best
}
set leaf_a [nearest_leaf $flop_a]
set leaf_gate [nearest_leaf $spare_gate]
set leaf_nets [lsort -unique [list $leaf_a $leaf_gate]]
set leaf_loads_before [dict create]
set leaf_slews_before [dict create]
foreach net $leaf_nets {
    dict set leaf_loads_before $net [llength [loads $net]]
    dict set leaf_slews_before $net [leaf_slew $net]
}

# Take functional nets from the nearest status registers' outputs
set used_nets {}
proc nearest_status_net {inst} {
    set best NULL
    set best_distance {}
    foreach register $::status_registers {
        set net [[scan_pin $register output] getNet]
        if {$net eq "NULL" || $net in $::used_nets || [llength [loads $net]] + 1 >= $::fanout_limit} {
            continue
        }
        set register_distance [distance [centre $inst] [centre $register]]
        if {$best eq "NULL" || $register_distance < $best_distance} {
            set best $net
            set best_distance $register_distance
        }
    }
    if {$best eq "NULL"} {
        fail "no status register output left for [$inst getName]"
    }
    lappend ::used_nets $best
    puts "trial: [$best getName] for [$inst getName], [format %.1f $best_distance] um away, [llength [loads $best]] loads before"
    return $best
}

# Rewire one pin and say so
proc connect_pin {inst pin net} {
    set old_name [rewire $inst $pin $net]
    puts "trial: [$inst getName]/$pin from $old_name to [$net getName]"
}
proc new_net {name {type SIGNAL}} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    return $net
}

# Make the connections in an incremental global route
global_route -start_incremental

# Clock flop A from its leaf, with a status register's output on D
connect_pin $flop_a CLK $leaf_a
connect_pin $flop_a D [nearest_status_net $flop_a]

# Clock the clock gate from its leaf, enable it from another status register
connect_pin $spare_gate CLK $leaf_gate
connect_pin $spare_gate ENA [nearest_status_net $spare_gate]

# Clock flop B from the gated clock
set gated_clock [new_net spare_g${group}_gclk_net CLOCK]
connect_pin $spare_gate GCLK $gated_clock
connect_pin $flop_b CLK $gated_clock

# Feed flop B from the XOR2 nearest to it, on two more status outputs
set spare_xor [lindex [lsort -real -index 1 [lmap inst $spare_xors {list $inst [distance [centre $inst] [centre $flop_b]]}]] 0 0]
connect_pin $spare_xor A [nearest_status_net $spare_xor]
connect_pin $spare_xor B [nearest_status_net $spare_xor]
set xor_output [new_net spare_g${group}_xor_net]
connect_pin $spare_xor Y $xor_output
connect_pin $flop_b D $xor_output

# Stop if any cell was added, removed, moved or resized
check_cells_kept
puts "trial: [llength $connections] connections made, every cell kept in place"

# Take the wires off every net whose pins changed, and route them again
set rerouted [nets_with_new_pins]
destroy_wires $rerouted
puts "trial: [llength $rerouted] nets to route again: [lsort [lmap net $rerouted {$net getName}]]"
set rerouted [route_changed_nets $rerouted $report_dir]
set violations $router_violations

report_to antenna.rpt {check_antennas -verbose}

# Save before extraction, which drops the router's patches
save_stage final
set out [open [file join $report_dir changes.rpt] w]
puts $out "group $group, [format %.1f $group_distance] um from the status registers"
puts $out "connections [llength $connections]"
foreach line $connections {
    puts $out "  $line"
}
puts $out "nets routed again [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique [lmap net $rerouted {$net getName}]] {
    puts $out "  $name"
}
puts $out "router violations $violations"
close $out

# Merge the GDS as the make target does
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set design_macros [exec $python -c {import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))} designs/$top.json]
set gds_lefs [concat $tech_lef $cell_lefs]
set partition_lefs {}
set gds_libraries [lmap flavour $flavours {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
foreach macro $design_macros {
    if {$macro in $hard_macros} {
        lappend partition_lefs [file normalize [file join build $macro views $macro.lef]]
        lappend gds_libraries [file join build $macro final $macro.gds]
    } else {
        lappend gds_lefs [macro_lef $macro]
    }
}
lappend gds_lefs {*}$partition_lefs
set merge [list $python scripts/merge_gds.py --top $top --def [file join $report_dir $top.def] \
    --tech [file join $platform_dir KLayout asap7.lyt]]
foreach lef $gds_lefs {
    lappend merge --lef $lef
}
foreach library $gds_libraries {
    lappend merge --gds $library
}
set gds [file join $report_dir $top.gds]
lappend merge --allow-empty {fake(ram|regfile)_.*} --out $gds.new
file delete -force $gds
if {[catch {exec {*}$merge > [file join $report_dir gds.log] 2>@1} message]} {
    fail "GDS merge failed: $message"
}
file rename -force $gds.new $gds
puts "trial: GDS in $gds"

# Extract the routed change and time it
set spef [file join $report_dir $top.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Check each leaf's fanout and slew against the tree's limits
set leaf_lines {}
foreach net $leaf_nets {
    set line [format "%s loads %d -> %d, SS slew %.1f -> %.1f ps" [$net getName] [dict get $leaf_loads_before $net] \
        [llength [loads $net]] [dict get $leaf_slews_before $net] [leaf_slew $net]]
    lappend leaf_lines $line
    puts "trial: leaf $line"
    if {[llength [loads $net]] >= $fanout_limit || [leaf_slew $net] > $clock_max_slew} {
        fail "leaf [$net getName] is over the tree's limits after the change"
    }
}

# Report the spare flops' data pins and the gate's enable at both corners
proc slack_of {pin check corner} {
    set ends [find_timing_paths -to $pin -path_delay $check -corner $corner]
    if {![llength $ends]} {
        return untimed
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}
set slack_lines {}
foreach pin_name [list [$flop_a getName]/D [$flop_b getName]/D [$spare_gate getName]/ENA] {
    set pin [get_pins $pin_name]
    set line $pin_name
    foreach corner {slow fast} {
        append line " $corner setup [slack_of $pin max $corner] hold [slack_of $pin min $corner]"
    }
    lappend slack_lines $line
    puts "trial: slack $line ps"
}
report_to timing.rpt {
    puts "spare flops of group $::group after the change"
    foreach line $::leaf_lines {
        puts "leaf $line"
    }
    foreach line $::slack_lines {
        puts "slack $line ps"
    }
    foreach pin_name [list [$::flop_a getName]/D [$::flop_b getName]/D [$::spare_gate getName]/ENA] {
        foreach corner {slow fast} {
            report_checks -to [get_pins $pin_name] -path_delay min_max -corner $corner -format full_clock_expanded -digits 1
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
puts "trial: done, outputs in $report_dir"
