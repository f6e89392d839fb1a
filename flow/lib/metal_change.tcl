# Metal-only changes on a routed database

# Count the fillers of every flavour as physical cells
proc note_fillers {} {
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::filler_masters} {
                lappend ::filler_masters [$master getName]
            }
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
proc note_layout {} {
    set block [ord::get_db_block]
    set ::cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::cells_before [$inst getName] [cell_state $inst]
    }
    set ::pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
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
    return $old_name
}

# Stop if any cell was added, removed, moved or resized
proc check_cells_kept {} {
    set block [ord::get_db_block]
    set changes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} {
            lappend changes "added $name"
        } elseif {[dict get $::cells_before $name] ne [cell_state $inst]} {
            lappend changes "changed $name: [dict get $::cells_before $name] -> [cell_state $inst]"
        }
    }
    if {[llength [$block getInsts]] != [dict size $::cells_before]} {
        lappend changes "[expr {[dict size $::cells_before] - [llength [$block getInsts]]}] cells removed"
    }
    if {[llength $changes]} {
        fail "the change touched cells: [join [lrange $changes 0 9] {; }]"
    }
}

# Nets whose pins changed since the layout was noted
proc nets_with_new_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# Take the wires off some nets
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Route the changed nets globally and in detail, and return the nets routed
# A net that the change never touched can stop the router with DRT-1231.
# The wires of the signal nets that the message names are then taken off as
# well and the route is run again, up to three times. Clock and supply nets
# are never taken off, so such a stop on one of them ends the run.
proc route_changed_nets {rerouted report_dir} {
    set block [ord::get_db_block]
    set congestion_file [file join $report_dir congestion.rpt]
    file delete -force $congestion_file
    global_route -end_incremental -congestion_report_file $congestion_file
    if {[overflow_edges $congestion_file] > $::overflow_edges_allowed} {
        fail "the incremental global route left [overflow_edges $congestion_file] gcell edges over capacity"
    }
    puts "metal: [overflow_edges $congestion_file] gcell edges over capacity after the global route"
    source flow/lib/detail_route.tcl
    set drc_file [file join $report_dir drc.rpt]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {route_in_detail $drc_file} result]} {
            set ::router_violations $result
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
    puts "metal: $::router_violations router violations after the change"
    return $rerouted
}
