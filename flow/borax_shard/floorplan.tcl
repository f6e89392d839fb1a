# Borax shard floorplan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Snap a length down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Size the core from the cell and SRAM area, unless the outline is frozen
lassign [design_areas] cell_area macro_area
set row_height 0.27
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
    set core_width [snap [expr {$core_side + $row_height}] $row_height]
    set core_height [snap [expr {$core_side * $core_aspect + $row_height}] $row_height]
}
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Find the macros by master
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set way_srams [instances_of fakeram_256x128]
set park_buffers [instances_of fakeregfile_64x64]
if {[llength $way_srams] != 4 || [llength $park_buffers] != 1} {
    fail "expected four way SRAMs and one park buffer, found [llength $way_srams] and [llength $park_buffers]"
}

# Way SRAMs along the north edge
# Their pins are on the west edge in R0. Each pair stands MY then R0, so the
# pin edges face one gap, where the read data are registered. The pairs
# stand back to back in the middle, and the outer SRAMs touch the core edge.
set sram_master [[lindex $way_srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $unit}]
set sram_height [expr {double([$sram_master getHeight]) / $unit}]
set sram_bottom [expr {$core_bottom + [snap [expr {$core_height - $sram_height}] $row_height]}]
set gap_width [expr {($core_width - 4 * $sram_width) / 2}]
set sram_places [list \
    $core_left MY \
    [expr {$core_left + $sram_width + $gap_width}] R0 \
    [expr {$core_left + 2 * $sram_width + $gap_width}] MY \
    [expr {$core_right - $sram_width}] R0]
foreach inst $way_srams {x orientation} $sram_places {
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation
}

# Keep the pin edges of the way SRAMs clear for hold buffers
# Global placement may fill a strip beside each pin edge to a third only, so
# the SRAM inputs can later get their hold buffers next to the pins. The
# strips are removed after global placement, since the legalizer takes them
# for hard blockages over the taps.
set pin_strip 4.0
set strip_density 33
set gap_edges [list \
    [expr {$core_left + $sram_width}] 1 \
    [expr {$core_left + $sram_width + $gap_width}] -1 \
    [expr {$core_right - $sram_width - $gap_width}] 1 \
    [expr {$core_right - $sram_width}] -1]
foreach {edge side} $gap_edges {
    set x1 [expr {$side > 0 ? $edge : $edge - $pin_strip}]
    set x2 [expr {$x1 + $pin_strip}]
    set strip [odb::dbBlockage_create $block \
        [expr {round($x1 * $unit)}] [expr {round($sram_bottom * $unit)}] \
        [expr {round($x2 * $unit)}] [expr {round($core_top * $unit)}]]
    $strip setMaxDensity $strip_density
}

# Park buffer against the east core edge, over the response pins
# It is read into the response FIFO, whose outputs leave on the east half of
# the south edge. Between the back-to-back way SRAMs and the south edge lies
# the only passage for M2 and M4 between the west and east halves, and with
# the park buffer in its middle, a placement that put the S2 compare in the
# east gap left 134 gcell edges over capacity there.
set park_master [[lindex $park_buffers 0] getMaster]
set park_height [expr {double([$park_master getHeight]) / $unit}]
set park_width [expr {double([$park_master getWidth]) / $unit}]
set park_x [expr {$core_right - $park_width}]
set park_lift [expr {min(30 * $row_height, ($sram_bottom - $core_bottom - $park_height) / 2)}]
set park_y [expr {$core_bottom + [snap $park_lift $row_height]}]
place_macro -macro_name [[lindex $park_buffers 0] getName] -location [list $park_x $park_y] -orientation R0

# Pins on the south edge, in the order of the channel below
# Requests enter toward the ingress (west) and responses leave toward the
# egress (east). Clock, reset and scan enable sit near the middle, and the
# scan chain ports at the east end, where the top's scan wiring runs. Each
# group gets a share of the edge by its pin count, and its pins are spread
# evenly over it in bit order.
set pin_groups {lkup_req_* install_* newflow_* {clk_core rst_core_n scan_en} lkup_rsp_* {scan_in* scan_out*}}
set group_ports {}
set pin_count 0
foreach group $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
    lappend group_ports $names
    incr pin_count [llength $names]
}
set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {$pin_count != $port_count} {
    fail "pin groups hold $pin_count of $port_count ports"
}
set edge_start [expr {$core_left + 2.0}]
set edge_length [expr {$core_width - 4.0}]
set pitch [expr {$edge_length / $pin_count}]
set slot 0
foreach names $group_ports {
    foreach name $names {
        set x [expr {$edge_start + ($slot + 0.5) * $pitch}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        incr slot
    }
}
