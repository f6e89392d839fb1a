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

# Hang each SRAM clock pin on a sibling of the nearest leaf buffer
# The sibling is fed from the leaf buffer's own input and placed at the pin,
# so the SRAM is clocked with that leaf's flops. Hung on the leaf net itself,
# the long wire to the pin slowed the clock edge at the leaf's flops past
# the kit's 60 ps limit and made them late against the port budgets. The
# sibling is the smallest clock buffer, since it drives one pin. A copy of
# the leaf buffer drew enough current to raise the static drop beside it to
# 0.57%, over the 0.5% limit.
set leaves [register_leaves clk_core]
set sibling_index 0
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
        fail "no buffered leaf of the register tree for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed NULL
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set feed [$pin getNet]
        }
    }
    set sibling [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] sram_clkbuf_$sibling_index]
    set sibling_net [odb::dbNet_create $block sram_clknet_$sibling_index]
    $sibling_net setSigType CLOCK
    foreach pin [$sibling getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $sibling_net
        }
    }
    $iterm connect $sibling_net
    $sibling setLocation $x $y
    $sibling setPlacementStatus PLACED
    incr sibling_index
    puts [format "clock: %s/%s on a sibling of %s, whose flops lie %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}
