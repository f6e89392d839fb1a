# Borax cluster clock trees

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs, not on the platform's
# average layer
set_wire_rc -clock -layer M5

# Release the region bounds, which served placement. The tree builder
# legalizes its buffers outside every group, so a bound region would push
# its own leaf buffers out to the channels.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off the tree. The builder would put them on a
# tree of their own with the partitions, clocked well before the flops
# that feed them, which costs hold buffers at every SRAM input.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            if {[$iterm getNet] ne "NULL"} {
                lappend sram_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build both trees. The core tree reaches the top's flops and the four
# partition clock pins, and balances the partitions by the insertion delay
# in their timing views. The fabric tree serves the AHB slave alone.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Hang each SRAM clock pin on the leaf net of the nearest buffer of the
# core tree that drives flops
proc core_tree_leaves {port} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set flops 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    incr flops
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$flops && $driver ne ""} {
                lappend leaves [list $driver $net]
            }
        }
        set frontier $next
    }
    return $leaves
}
set leaves [core_tree_leaves clk_core]
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [$inst getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "clock: no leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
