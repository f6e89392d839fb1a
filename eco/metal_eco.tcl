# Metal-only change on the routed top

source flow/lib/flow.tcl

# Load the routed top of the base
set ::clock_tree_built 1
read_platform
read_db $::env(METAL_START)
read_constraints
set_layers
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
hook eco_begin
set report_dir [file join $build_dir eco]
file mkdir $report_dir
source [file join $level_dir route.tcl]
set block [ord::get_db_block]

# Note the layout before the change
source flow/lib/metal_change.tcl
note_fillers
note_layout
puts "metal: [dict size $cells_before] cells and [dict size $pins_before] nets in the routed top"

# Find a cell or net by its netlist name
# The database keeps a bracket inside a name escaped, as the DEF does.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    fail "the layout has no [string tolower $kind] $name"
}
proc patch_net {kind name} {
    if {$kind eq "net"} {
        return [find_object Net $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Take a spare into use: inputs off their ties, output onto a new net
set spares_used {}
proc spare_use {name master pins} {
    set inst [find_object Inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is a [[$inst getMaster] getName], not a $master"
    }
    foreach {pin target} $pins {
        lassign $target kind net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$name has no pin $pin"
        }
        set old [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$old ne "NULL"} {
                fail "$name/$pin is already driving [$old getName]"
            }
        } elseif {$old eq "NULL" || ![string match spare_g*_tielo*_net [$old getName]]} {
            fail "$name/$pin is not on a tie net of its group"
        }
        rewire $inst $pin [patch_net $kind $net_name]
    }
    lappend ::spares_used $name
}

# Move a patch point's loads onto the patch's output
proc move_loads {point output loads} {
    set point_net [find_object Net $point]
    set output_net [patch_net new $output]
    foreach {name pin} $loads {
        set inst [find_object Inst $name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $point_net} {
            fail "$name/$pin is not a load of $point"
        }
        rewire $inst $pin $output_net
    }
}

# Make the connections in an incremental global route
global_route -start_incremental
source $::env(METAL_PATCH)
puts "metal: [llength $spares_used] spares taken into use, [llength $connections] pins connected"

# Stop if any cell was added, removed, moved or resized
check_cells_kept
puts "metal: every cell kept in place"

# Take the wires off every net whose pins changed, and route them again
set rerouted [nets_with_new_pins]
destroy_wires $rerouted
puts "metal: [llength $rerouted] nets to route again"
set rerouted [route_changed_nets $rerouted $report_dir]
if {$router_violations > 0} {
    fail "the router left $router_violations violations"
}
report_to antenna.rpt {check_antennas -verbose}

# Save the change and its record
save_stage eco
set out [open [file join $report_dir changes.rpt] w]
puts $out "spares used [llength $spares_used]"
foreach name $spares_used {
    puts $out "  $name"
}
puts $out "connections [llength $connections]"
foreach line $connections {
    puts $out "  $line"
}
puts $out "nets routed again [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique [lmap net $rerouted {$net getName}]] {
    puts $out "  $name"
}
puts $out "router violations $router_violations"
close $out
puts "metal: done, outputs in $report_dir"
