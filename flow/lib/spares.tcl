# Spare cells
#
# Groups of unused gates, scan flops and a clock gate, placed in the base
# at the end of global placement so that a later change can be made in
# metal only. The rule (mix, spacing, ties, clocks and scan) is the
# specification's, section Spare cells. Every spare instance and net is
# named spare_g<group>_..., so a later change finds them by query. Inputs
# are tied low to the group's tie cells (the clock pins to a tie cell of
# their own, tielo0), outputs stay open. The group's
# cells stand FIRM on legal sites, so the later placements and repairs
# move nothing of them, and the gates and ties are also dont_touch. The
# flops and the clock gate are not, since the tree builder stops on a
# dont_touch register.
#
# Settings, from the level's setup.tcl:
#   spare_pitch   lattice pitch of the groups in microns
#   spare_reach   no placeable point may lie farther than this from a group
#   spare_mix     master and count of each cell of a group
#   spare_ties    tie cells a group for the data inputs, besides the one
#                 that ties the clock pins

# Sample points of the free row area, as {x y} in DBU on a coarse grid
# A point is free when it lies in a row and outside every fixed instance
# (macros and partitions with their halo, taps) and every hard placement
# blockage.
proc spare_blocked_boxes {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set halo [expr {round(($::macro_halo + 1.0) * $unit)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
            [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    }
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {$density > 0 && $density < 100} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc spare_sample_points {boxes {step_um 2.0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set step [expr {round($step_um * $unit)}]
    set points {}
    set last_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # One row in four is enough for a 2 um grid
        if {([$box yMin] / [$box dy]) % 4 != 0} {
            continue
        }
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            if {![spare_inside $x $y $boxes]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Group centres: a lattice over the core, each point moved to the nearest
# free sample point within a third of a pitch (or dropped where none is), then a
# group added wherever a free point still lies beyond the reach
proc spare_group_centres {points} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch [expr {double($::spare_pitch) * $unit}]
    set reach [expr {double($::spare_reach) * $unit}]
    set columns [expr {max(1, int(ceil([$core dx] / $pitch)))}]
    set lines [expr {max(1, int(ceil([$core dy] / $pitch)))}]
    set dx [expr {double([$core dx]) / $columns}]
    set dy [expr {double([$core dy]) / $lines}]
    set centres {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {[$core xMin] + ($i + 0.5) * $dx}]
            set y [expr {[$core yMin] + ($j + 0.5) * $dy}]
            set best {}
            set best_distance [expr {min($dx, $dy) / 3.0}]
            foreach point $points {
                lassign $point px py
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance <= $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            if {$best ne {}} {
                lappend centres $best
            }
        }
    }
    set lattice [llength $centres]
    # Fill in: each new group goes to the free point that brings the most
    # uncovered points within reach
    while 1 {
        set uncovered {}
        foreach point $points {
            lassign $point px py
            set covered 0
            foreach centre $centres {
                lassign $centre cx cy
                if {hypot($px - $cx, $py - $cy) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend uncovered $point
            }
        }
        if {![llength $uncovered]} {
            break
        }
        set best {}
        set best_count 0
        foreach candidate $uncovered {
            lassign $candidate cx cy
            set count 0
            foreach point $uncovered {
                lassign $point px py
                if {hypot($px - $cx, $py - $cy) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        # Move it to the middle of what it covers, where that covers as much
        lassign $best bx by
        set sx 0.0
        set sy 0.0
        set count 0
        foreach point $uncovered {
            lassign $point px py
            if {hypot($px - $bx, $py - $by) <= $reach} {
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                incr count
            }
        }
        set mx [expr {$sx / $count}]
        set my [expr {$sy / $count}]
        set middle {}
        set middle_distance {}
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($px - $mx, $py - $my)}]
            if {$middle_distance eq {} || $distance < $middle_distance} {
                set middle $point
                set middle_distance $distance
            }
        }
        lassign $middle cx cy
        set middle_count 0
        foreach point $uncovered {
            lassign $point px py
            if {hypot($px - $cx, $py - $cy) <= $reach} {
                incr middle_count
            }
        }
        lappend centres [expr {$middle_count >= $best_count ? $middle : $best}]
    }
    puts "spares: [llength $centres] groups, $lattice on the lattice of $::spare_pitch um and [expr {[llength $centres] - $lattice}] added for the reach of $::spare_reach um"
    return $centres
}

# Free intervals of each row, in DBU, as a dict of row index to a list of
# {x0 x1}; spare_take_site cuts a placed cell out of them
proc spare_free_intervals {boxes} {
    set free {}
    set index 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set intervals [list [list [$box xMin] [$box xMax]]]
        foreach blocked $boxes {
            lassign $blocked x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            set cut {}
            foreach interval $intervals {
                lassign $interval a b
                if {$x1 <= $a || $x0 >= $b} {
                    lappend cut $interval
                    continue
                }
                if {$x0 > $a} {
                    lappend cut [list $a $x0]
                }
                if {$x1 < $b} {
                    lappend cut [list $x1 $b]
                }
            }
            set intervals $cut
        }
        dict set free $index $intervals
        incr index
    }
    return $free
}

# Put one cell on the free site nearest (x, y) and take the site
# Returns {row x}, or {} where no row within the search holds room
proc spare_take_site {free_name rows x y width} {
    upvar $free_name free
    set best {}
    set best_distance {}
    set index 0
    foreach row $rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > 8000} {
            incr index
            continue
        }
        set site [[$row getSite] getWidth]
        foreach interval [dict get $free $index] {
            lassign $interval a b
            if {$b - $a < $width} {
                continue
            }
            # Nearest site-aligned x in [a, b - width]
            set want [expr {min(max($x - $width / 2, $a), $b - $width)}]
            set origin [$box xMin]
            set sx [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
            if {$sx + $width > $b} {
                set sx [expr {$origin + (($want - $origin) / $site) * $site}]
            }
            if {$sx < $a} {
                continue
            }
            set distance [expr {abs($sx + $width / 2 - $x) + 2 * abs($row_y - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $index $sx]
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best index sx
    set intervals {}
    foreach interval [dict get $free $index] {
        lassign $interval a b
        if {$sx >= $a && $sx + $width <= $b} {
            if {$sx > $a} {
                lappend intervals [list $a $sx]
            }
            if {$sx + $width < $b} {
                lappend intervals [list [expr {$sx + $width}] $b]
            }
        } else {
            lappend intervals $interval
        }
    }
    dict set free $index $intervals
    return $best
}

# Make, tie and place every group
proc place_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set rows [$block getRows]
    set boxes [spare_blocked_boxes]
    set points [spare_sample_points $boxes]
    if {![llength $points]} {
        fail "spares: no free row area"
    }
    set centres [spare_group_centres $points]
    set free [spare_free_intervals $boxes]
    set tie_master [$db findMaster [lindex $::tie_low 0]]
    set tie_pin [lindex $::tie_low 1]
    set cells 0
    set ties 0
    set untouchable {}
    set group 0
    foreach centre $centres {
        lassign $centre x y
        set prefix spare_g$group
        # The group's cells, widest first, so that they pack round the centre
        set members {}
        set index 0
        foreach {name count} $::spare_mix {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                fail "spares: no master $name"
            }
            for {set k 0} {$k < $count} {incr k} {
                lappend members [list $master [$master getWidth] $index]
                incr index
            }
        }
        set members [lsort -integer -decreasing -index 1 $members]
        set tie_nets {}
        for {set t 0} {$t <= $::spare_ties} {incr t} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo$t]
            set net [odb::dbNet_create $block ${prefix}_tielo${t}_net]
            [$tie findITerm $tie_pin] connect $net
            lappend tie_nets $net
            lappend members [list $tie_master [$tie_master getWidth] tie$t $tie]
            lappend untouchable $tie
            incr ties
        }
        set input 0
        foreach member $members {
            lassign $member master width index inst
            if {$inst eq {}} {
                set base [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
                set inst [odb::dbInst_create $block $master ${prefix}_${base}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getSigType] eq "CLOCK"} {
                        [$inst findITerm [$mterm getName]] connect [lindex $tie_nets 0]
                    } elseif {[$mterm getSigType] eq "SIGNAL"} {
                        [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {1 + $input % $::spare_ties}]]
                        incr input
                    }
                }
                if {![$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]]} {
                    lappend untouchable $inst
                }
                incr cells
            }
            set site [spare_take_site free $rows $x $y $width]
            if {$site eq {}} {
                fail "spares: no room for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
            }
            lassign $site row_index sx
            set row [lindex $rows $row_index]
            $inst setOrient [$row getOrient]
            $inst setLocation $sx [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
        }
        incr group
    }
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tielo*_net [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    global_connect
    puts "spares: $cells spare cells and $ties tie cells in [llength $centres] groups"
    return [list $cells $ties [llength $centres]]
}

# Spare groups of the database, found by name: each group's centre and
# cells by master, then the totals
proc report_spares {} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        dict lappend groups $group $inst
    }
    set cells 0
    set ties 0
    puts "group  centre x (um)  centre y (um)  cells  ties"
    foreach group [lsort -integer [dict keys $groups]] {
        set sx 0.0
        set sy 0.0
        set group_cells 0
        set group_ties 0
        foreach inst [dict get $groups $group] {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            if {[regexp $::tie_pattern [[$inst getMaster] getName]]} {
                incr group_ties
            } else {
                incr group_cells
            }
        }
        set count [llength [dict get $groups $group]]
        puts [format "%5d  %13.2f  %13.2f  %5d  %4d" $group [expr {$sx / $count / $unit}] [expr {$sy / $count / $unit}] $group_cells $group_ties]
        incr cells $group_cells
        incr ties $group_ties
    }
    puts "spares: [dict size $groups] groups, $cells spare cells, $ties tie cells"
}
