# Borax cluster floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Check the partition against the outline's settings
set shard_master [[ord::get_db] findMaster borax_shard]
set lef_width [microns [$shard_master getWidth]]
set lef_height [microns [$shard_master getHeight]]
if {abs($lef_width - $shard_width) > 0.001 || abs($lef_height - $shard_height) > 0.001} {
    error "floorplan: borax_shard is $lef_width x $lef_height um, the settings are for $shard_width x $shard_height"
}
puts "floorplan: outline $die_width x $die_height um"

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl

# Place the partitions, the north row against the west edge and the south
# row against the east edge. Every port of a copy sits on its lookup edge,
# which must face the horizontal channel, so the south row is mirrored.
# Each copy stands on the M5 track grid, so the south row moves 6 nm west.
# The partition pins lie on its own M5 tracks, and a copy placed off that
# grid left the router no access point on any of its 281 pins.
proc on_tracks {x {pitch 0.048}} {
    return [expr {floor($x / $pitch + 1e-6) * $pitch}]
}
# The east copy of each row is put on the next track east, so that its
# vertical channel keeps at least its width: a partition width that is no
# whole number of tracks puts the plain sum off the grid.
proc on_tracks_up {x {pitch 0.048}} {
    return [expr {ceil($x / $pitch - 1e-6) * $pitch}]
}
set north_x [list 0.0 [on_tracks_up [expr {$shard_width + $vertical_channel}]]]
set south_x0 [on_tracks [expr {$die_width - 2 * $shard_width - $vertical_channel}]]
set south_x [list $south_x0 [on_tracks_up [expr {$south_x0 + $shard_width + $vertical_channel}]]]
foreach name $north_shards x $north_x {
    place_macro -macro_name $name -location [list $x $north_bottom] -orientation R0 -exact
}
foreach name $south_shards x $south_x {
    place_macro -macro_name $name -location [list $x 0.0] -orientation MX -exact
}

# Mark the keep-out at the north-east corner. It holds the process monitor
# and thermal sensor, so it gets no cells and no wire on any layer.
lassign [lmap value $keep_out_boxes {dbu $value}] kx0 ky0 kx1 ky1
[odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1] setSoft 0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
    }
}

# Close the horizontal channel to cells, but for the repeater islands
foreach {x0 y0 x1 y1} [lmap value $channel_boxes {dbu $value}] {
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft 0
}

# Place the top's SRAMs in the east region under the keep-out. The table
# pair face each other across a gap that takes their read logic and the
# hold buffers at their pins, and the insert queue sits below the first.
set east_x0 [expr {[lindex $north_x 1] + $shard_width}]
set east_y1 [expr {$die_height - $keepout_size}]

cap_strip_density
set tables [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $inst}]]
set queue [lmap inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {get_full_name $inst}]
if {[llength $tables] != 2 || [llength $queue] != 1} {
    error "floorplan: expected two fakeram_256x64 and one fakeregfile_64x64, found [concat $tables $queue]"
}
set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_width [microns [$table_master getWidth]]
set table_y [expr {$east_y1 - [microns [$table_master getHeight]] - 0.1}]
place_macro -macro_name [lindex $tables 0] -location [list $east_x0 $table_y] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list [expr {$die_width - $table_width}] $table_y] -orientation R0
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_y [expr {$table_y - [microns [$queue_master getHeight]] - 2.0}]
place_macro -macro_name [lindex $queue 0] -location [list $east_x0 $queue_y] -orientation MY
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %-40s at (%8.3f %8.3f) %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
}

# Remove rows from the channel, the keep-out and a margin around the SRAMs.
# The island rows stop short of the partitions, so that their edge rails
# still meet a strap. Rows under the partitions are cut with the taps.
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set left [$row_box xMin]
        set right [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $left) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $left_sites $step
        }
        set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
        set right_sites [expr {($right - $start) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right_sites $step
        }
    }
}
foreach {x0 y0 x1 y1} [lmap value [concat $channel_boxes $keep_out_boxes] {dbu $value}] {
    cut_rows_in $x0 $y0 $x1 $y1
}
set edge 0.6
foreach {island_x0 island_x1} $island_spans {
    set x0 [dbu $island_x0]
    set x1 [dbu $island_x1]
    cut_rows_in $x0 [dbu $south_top] $x1 [dbu [expr {$south_top + $edge}]]
    cut_rows_in $x0 [dbu [expr {$north_bottom - $edge}]] $x1 [dbu $north_bottom]
}
set margin [dbu $sram_halo]
foreach name [concat $tables $queue] {
    set box [[$block findInst $name] getBBox]
    cut_rows_in [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Bind the ingress logic to the west region, and the egress, the insert
# engine and the AHB slave to the east region with the SRAMs they use.
# The east region takes in the strip beside the keep-out.
set west_boxes [list [list 0.0 0.0 [lindex $south_x 0] $south_top]]
set east_boxes [list [list $east_x0 $north_bottom $die_width $east_y1] \
    [list $east_x0 $east_y1 [lindex $keep_out_boxes 0] $die_height]]
foreach {name boxes patterns} [list west $west_boxes $west_cells east $east_boxes $east_cells] {
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "floorplan: no cell matches the $name region's patterns {$patterns}"
    }
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: [llength $members] cells bound to the $name region"
}

# Bind logic that synthesis merged across modules by its nets
join_by_nets
