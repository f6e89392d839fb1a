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

# Build both trees. The core tree reaches the top's flops and clock gates
# and the four partition clock pins. The builder balances each partition
# pin by the max_clock_tree_path of its timing view, so the pin is reached
# early by the partition's own insertion delay and its registers line up
# with the top's. The fabric tree serves the AHB slave alone.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Find the leaf nets of a tree that drive registers, with their centre
# The walk stops at clock gates, so a gated branch never clocks an SRAM.
proc register_leaves {port} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set flops 0
            set sum_x 0
            set sum_y 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm isOutputSignal] || [$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {![string match ICG* [$master getName]]} {
                        lassign [$inst getLocation] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr flops
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
            if {$flops} {
                lappend leaves [list $net [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
            }
        }
        set frontier $next
    }
    return $leaves
}

# Hang each SRAM clock pin on a twin of the nearest register leaf buffer
# The twin is fed from the leaf buffer's input and placed at the pin, so the
# SRAM is clocked with that leaf's flops. Hung on the leaf net itself, the
# insert queue's read clock came 50 ps after the mean, and a leaf that fed
# clock gates clocked a table SRAM 99 ps before it.
set leaves [register_leaves clk_core]
set twin_index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        fail "no buffered register leaf of clk_core for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed NULL
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set feed [$pin getNet]
        }
    }
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clkbuf_$twin_index]
    set twin_net [odb::dbNet_create $block sram_clknet_$twin_index]
    $twin_net setSigType CLOCK
    foreach pin [$twin getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $twin_net
        }
    }
    $iterm connect $twin_net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr twin_index
    puts [format "clock: %s/%s on a twin of %s, whose flops lie %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}
