# Borax shard clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The builder would give the SRAMs a tree of their own, clocked well before
# the flops that feed them, and every SRAM input would then need hold
# buffers. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build the tree with its skew bounded, since the builder otherwise spends
# skew on timing
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Leaf nets of the tree that drive flops, with the centre of their flops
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
                if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    lassign [$inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr flops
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

# Hang each SRAM clock pin on the leaf whose flops lie nearest to it
set leaves [register_leaves clk_core]
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        fail "no leaf of the register tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, whose flops lie %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
