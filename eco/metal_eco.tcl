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

# Count the fillers of every flavour as physical cells
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
}

# Note every cell's master and place, and every net's pins
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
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
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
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

# Rewire one pin, with the dont_touch marks lifted around the change
set connections {}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    lappend ::connections "[$inst getName]/$pin: $old_name -> [$net getName]"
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
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend cell_changes "added $name"
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend cell_changes "changed $name: [dict get $cells_before $name] -> [cell_state $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend cell_changes "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $cell_changes]} {
    fail "the change touched cells: [join [lrange $cell_changes 0 9] {; }]"
}
puts "metal: every cell kept in place"

# Take the wires off every net whose pins changed
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend rerouted $net
    }
}
destroy_wires $rerouted
puts "metal: [llength $rerouted] nets to route again"

# Route the changed nets globally
set congestion_file [file join $report_dir congestion.rpt]
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
if {[overflow_edges $congestion_file] > $overflow_edges_allowed} {
    fail "the incremental global route left [overflow_edges $congestion_file] gcell edges over capacity"
}
puts "metal: [overflow_edges $congestion_file] gcell edges over capacity after the global route"

# Route in detail
# A net that the change never touched can stop the router with DRT-1231.
# The wires of the signal nets that the message names are then taken off as
# well and the route is run again, up to three times. Clock and supply nets
# are never taken off, so such a stop on one of them ends the run.
source flow/lib/detail_route.tcl
set drc_file [file join $report_dir drc.rpt]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {route_in_detail $drc_file} result]} {
        set violations $result
        break
    }
    set stuck {}
    foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?[Nn]et\s+(\S+)} $result] {
        set net [$block findNet [string trim $name ".,'\""]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            lappend stuck $net
        }
    }
    if {$attempt >= 3 || ![llength $stuck]} {
        fail "detailed routing stopped: $result"
    }
    destroy_wires $stuck
    lappend rerouted {*}$stuck
    puts "metal: DRT-1231 on [lmap net $stuck {$net getName}], wires taken off and routed again"
}
if {$violations > 0} {
    fail "the router left $violations violations"
}
puts "metal: $violations router violations after the change"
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
puts $out "router violations $violations"
close $out
puts "metal: done, outputs in $report_dir"
