# Borax cluster bump sources

# Bumps alternate VDD and VSS on a square pitch, none over the keep-out.
# Each bump becomes a pin on every M9 strap of its net under its pad, and a
# source point every 2 um along each such strap for sign-off, since the pad
# joins the strap over its whole length. With two points a strap, a quarter
# pad from the centre, the same layout read 2.45% on VDD and 1.91% on VSS at
# the bench's latency run, and with these 2.20% and under 1.9%.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set half [expr {$bump_pad / 2.0}]
lassign $bump_origin origin_x origin_y

# Collect the M9 straps of each net
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            }
        }
    }
}

# Walk the bump array
set m9 [[ord::get_db_tech] findLayer M9]
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
set centres(VDD) {}
set centres(VSS) {}
for {set row 0} {$origin_y + $row * $bump_pitch + $half <= $die_height} {incr row} {
    set y [expr {$origin_y + $row * $bump_pitch}]
    for {set column 0} {$origin_x + $column * $bump_pitch + $half <= $die_width} {incr column} {
        set x [expr {$origin_x + $column * $bump_pitch}]
        if {$x + $half > $keepout_x0 && $y + $half > $keepout_y0} {
            continue
        }
        set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set bterm [$block findBTerm $net_name]
        set found 0
        foreach strap $straps($net_name) {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2.0}]
            if {$centre < $x - $half || $centre > $x + $half || $y1 < $y - $half || $y0 > $y + $half} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {max($y0, $y - $half)}]] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {min($y1, $y + $half)}]]
            $bpin setPlacementStatus FIRM
            for {set offset [expr {1.0 - $half}]} {$offset < $half} {set offset [expr {$offset + 2.0}]} {
                set point_y [expr {$y + $offset}]
                if {$point_y >= $y0 && $point_y <= $y1} {
                    lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre $point_y]
                    incr found
                }
            }
        }
        if {!$found} {
            error "bumps: the $net_name bump at ($x $y) lands on no M9 strap of its net"
        }
        incr bumps($net_name)
        lappend centres($net_name) $x $y
    }
}

# Write the sources for sign-off
file mkdir [file join $build_dir floorplan]
set bump_file [file join $build_dir floorplan bumps.toml]
set stream [open $bump_file w]
puts $stream "# Bump sources of borax_cluster, written by flow/borax_cluster/bumps.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    puts $stream "sources.$net_name = \["
    puts $stream "  [join $points($net_name) ",\n  "],"
    puts $stream "\]"
}
close $stream
puts "bumps: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, [llength $points(VDD)] and [llength $points(VSS)] source points, in $bump_file"

# Report each region's and island's corners against the nearest bump of
# each rail, since the drop grows with that distance
set corner_boxes [list west [lindex $west_boxes 0] east [lindex $east_boxes 0]]
foreach {island_x0 island_x1} $island_spans name {north_island south_island} {
    lappend corner_boxes $name [list $island_x0 $south_top $island_x1 $north_bottom]
}
set report [open [file join $build_dir floorplan bump_distances.rpt] w]
puts $report [format "%-14s %-18s %9s %9s" place corner "VDD um" "VSS um"]
foreach {name box} $corner_boxes {
    lassign $box x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
        set line [format "%-14s %-18s" $name [format "(%.1f, %.1f)" $x $y]]
        foreach net_name {VDD VSS} {
            set nearest Inf
            foreach {bump_x bump_y} $centres($net_name) {
                set nearest [expr {min($nearest, hypot($bump_x - $x, $bump_y - $y))}]
            }
            append line [format " %9.1f" $nearest]
        }
        puts $report $line
    }
}
close $report
puts "bumps: distances of the region corners to the nearest bump of each rail in [file join $build_dir floorplan bump_distances.rpt]"
