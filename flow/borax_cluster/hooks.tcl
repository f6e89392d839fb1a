# Borax cluster flow steps

# Add each cell that no region holds to the region it lies in or beside,
# or to the nearest region when it lies over a partition or the keep-out,
# and move each repeater that no name binds to the other region when it
# now lies in or beside that one. The legalizer carries a free cell placed
# among a region's cells out to the channels, a partition's width away.
# Repair puts its buffers into the group of their driver, so a buffer that
# timing repair moved to its loads in the other region would be carried
# back across the channel. A grouped cell is never freed, because global
# placement also leaves cells over the keep-out and the partitions.
# Repeaters placed along a run between the regions stay free and go to the
# islands and channels.
proc join_regions {{reach 10.0}} {
    set block [ord::get_db_block]
    if {![llength [$block getRegions]]} {
        return 0
    }
    set reach [ord::microns_to_dbu $reach]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach {x0 y0 x1 y1} $::keep_out_boxes {
        lappend blocked [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
    set bound_patterns [concat $::west_cells $::east_cells]
    set joined 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set current [$inst getGroup]
        if {$current ne "NULL"} {
            if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                continue
            }
            set bound 0
            foreach pattern $bound_patterns {
                if {[string match $pattern [$inst getName]]} {
                    set bound 1
                    break
                }
            }
            if {$bound} {
                continue
            }
        }
        lassign [$inst getLocation] x y
        set limit $reach
        if {$current eq "NULL"} {
            foreach box $blocked {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set limit Inf
                    break
                }
            }
        }
        set best NULL
        set best_distance $limit
        foreach box $boxes {
            lassign $box group x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
            set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
            if {$dx + $dy <= $best_distance} {
                set best $group
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$best eq "NULL" || $best eq $current} {
            continue
        }
        if {$current ne "NULL"} {
            $current removeInst $inst
            incr moved
        } else {
            incr joined
        }
        $best addInst $inst
    }
    puts "regions: $joined cells joined the region they lie in or beside, $moved repeaters moved to where they lie"
    return $joined
}

# Add each cell that no region holds to the region of most of the cells it
# is wired to, before the first placement. Synthesis merges logic across
# module edges, and such cells carry no module name to bind them by. A
# cell whose neighbours are split evenly, or that only high-fanout nets
# reach, stays free.
proc join_by_nets {{fanout_limit 32}} {
    set block [ord::get_db_block]
    set joined 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set added {}
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set votes [dict create]
            set total 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
                    continue
                }
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL" && [$other getInst] ne $inst} {
                        dict incr votes [$group getName]
                        incr total
                    }
                }
            }
            set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
            if {[llength $ranked] && 2 * [lindex $ranked 1] > $total} {
                lappend added [list $inst [lindex $ranked 0]]
            }
        }
        foreach pair $added {
            lassign $pair inst name
            [$block findGroup $name] addInst $inst
        }
        incr joined [llength $added]
        if {![llength $added]} {
            break
        }
    }
    puts "regions: $joined cells joined a region by their nets"
    return $joined
}

# Move each tie cell onto the pin that it ties
# Repair gives every tied pin a tie cell of its own, made where the shared
# one stood. That can be a partition's width away, in an island, so the
# insert queue's constant inputs would cross the channel. The spares' ties
# stay in their groups.
proc place_ties {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::tie_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set load NULL
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst} {
                    set load $other
                    break
                }
            }
        }
        if {$load eq "NULL"} {
            continue
        }
        lassign [$load getAvgXY] found x y
        if {$found} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "regions: $moved tie cells moved onto the pins they tie"
}

# Cap the cell density of the strip between the keep-out and the north-east
# copy for global placement. Its logic reaches the rest of the east region
# only over the first table SRAM, on M5 and M7. With 63.72 um regions the
# strip is 13.7 um wide, and global routing left 237 gcell edges over
# capacity, 85 more than with 64 um regions, over the table's top 8 um.
proc cap_strip_density {} {
    create_blockage -region $::strip_box -max_density $::strip_max_density
}

# Drop the partial blockages, which serve global placement only
proc remove_partial_blockages {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Bring tie cells and repair buffers into their regions before
# timing-driven placement, and again before each legalization, and keep
# the strip's cap for timing-driven placement
proc after_repair {} {
    place_ties
    join_regions
    cap_strip_density
}

proc before_legalize {} {
    remove_partial_blockages
    join_regions
}
