# Clock tree steps that both levels share

# Take the SRAM clock pins off the tree
# The builder would give the SRAMs a tree of their own, clocked well before
# the flops that feed them (at the top together with the partitions), and
# every SRAM input would then need hold buffers. They are hung on the
# register tree once it is built. Returns the pins taken off.
proc hold_sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::macro_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
                $iterm disconnect
            }
        }
    }
    puts "clock: [llength $pins] SRAM clock pins held off the tree"
    return $pins
}

# Build the tree of every clock with the level's cells and limits
# The skew is bounded, since the builder otherwise spends skew on timing.
proc build_clock_trees {} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
        -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Leaf nets of a tree that drive registers, with the centre of their registers
# The walk goes from the clock port down through buffers and stops at clock
# gates, which do not count as registers, so a gated branch never clocks an
# SRAM.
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
                    if {![regexp $::clock_gate_pattern [$master getName]]} {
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

# Hang each SRAM clock pin on a buffer of its own beside the nearest
# register leaf
# The buffer is fed from the leaf buffer's input net and placed at the SRAM
# pin, so the SRAM is clocked at about that leaf's arrival. Hung on the leaf
# net itself, the long wire to the pin slowed the leaf's edge past the
# clock slew limit in the partition, and at the top clocked the insert
# queue's read clock 50 ps late. The buffer is the level's
# sram_clock_buffer, or where that is empty a twin of the leaf buffer.
proc hang_sram_clock_pins {pins port} {
    set block [ord::get_db_block]
    set leaves [register_leaves $port]
    set index 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance Inf
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
                set toward [list $leaf_x $leaf_y]
            }
        }
        if {$best eq ""} {
            fail "no buffered register leaf of $port for [[$iterm getInst] getName]"
        }
        set leaf_buffer [[net_driver $best] getInst]
        set feed NULL
        foreach pin [$leaf_buffer getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set feed [$pin getNet]
            }
        }
        if {$::sram_clock_buffer ne ""} {
            set master [[ord::get_db] findMaster $::sram_clock_buffer]
        } else {
            set master [$leaf_buffer getMaster]
        }
        set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
        set buffer_net [odb::dbNet_create $block sram_clknet_$index]
        $buffer_net setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $feed
            } elseif {[$pin isOutputSignal]} {
                $pin connect $buffer_net
            }
        }
        $iterm connect $buffer_net

        # Stand 3 um from the pin toward the leaf's registers, clear of the
        # row ends beside the macro, where the rails are fed from one side.
        # At the pin, the park buffer's clock buffers dropped 4.3 mV.
        lassign $toward toward_x toward_y
        set length [expr {hypot($toward_x - $x, $toward_y - $y)}]
        if {$length > 0} {
            set step [expr {min($length, [ord::microns_to_dbu 3.0])}]
            set x [expr {round($x + ($toward_x - $x) * $step / $length)}]
            set y [expr {round($y + ($toward_y - $y) * $step / $length)}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
        puts [format "clock: %s/%s on %s beside %s, whose registers lie %.1f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$master getName] \
            [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
    }
}

# Rising-edge arrival at a clock pin in a corner, midway between early and
# late, in ps
proc clock_arrival {pin corner {clock clk_core}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Mean arrival of a clock at the level's own registers in a corner
# SRAMs, partitions and clock gates are left out, as the port budgets leave
# them out.
proc register_mean_arrival {corner {clock clk_core}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $::macro_masters || $master in $::hard_macros || [regexp $::clock_gate_pattern $master]} {
            continue
        }
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        fail "no register of $clock has a rising arrival in corner $corner"
    }
    return [expr {$sum / $count}]
}
