# Borax cluster flow steps

# Add each cell that no region holds to the region it was placed in or
# beside. Repair and tree buffers are made outside every group, and the
# legalizer would otherwise carry a buffer placed among the region's cells
# out to the channels, a partition's width away. Repeaters placed along a
# run between the regions stay free and go to the islands and channels.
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
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance $reach
        foreach box $boxes {
            lassign $box group x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
            set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
            if {$dx + $dy <= $best_distance} {
                set best $group
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$best ne ""} {
            $best addInst $inst
            incr joined
        }
    }
    puts "regions: $joined cells joined the region they lie in or beside"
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

# Bring repair buffers into their regions before each legalization
proc before_legalize {} {
    join_regions
}
