# Borax cluster power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the low straps out of the horizontal channel, which is for signals.
# Obstructions on M5 and M6 stand there while the grid is built and are
# taken away afterwards. They stop 0.6 um short of the channel's edges, so
# that the straps still reach the rails of the last rows beside it.
set held {}
set edge 0.6
foreach layer_name {M5 M6} {
    set layer [$tech findLayer $layer_name]
    foreach {x0 y0 x1 y1} $channel_boxes {
        lappend held [odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$y0 + $edge}]] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$y1 - $edge}]]]
    }
}

# Rails and low straps in the top's own rows
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh for the bumps over the whole cluster but the keep-out
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Vias between layers. M6 runs along M8, so the mesh lands on the M5
# straps. The cut pitches keep V6 and V8 arrays at the deck's spacing,
# which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions join the mesh at their M7 pins
define_pdn_grid -name partitions -macro -cells borax_shard -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM supply pins on M4 join the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo $sram_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}

# Replace the strap ends that pdngen makes into pins at the die edge by
# pins under the bumps, where the supply enters
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source [file join $level_dir bumps.tcl]

# Place the pins. Pipe requests enter beside the ingress region, and
# responses leave below the keep-out. The AHB port, its clock and its reset
# enter at the foot of the south vertical channel, which leads them to the
# AHB slave in the east region, and so does scan_en, whose tree reaches
# both regions from there. The core clock, its reset and the scan chains of
# the west region and of the west partitions enter along the west region's
# south edge. The scan chains of the east region and of the east
# partitions leave at the foot of the east edge instead, because from the
# south edge they could reach the east only through the channel.
set east_y1 [expr {$die_height - $keepout_size}]
set west_x1 [expr {$die_width - 2 * $shard_width - $vertical_channel}]
set channel_x1 [expr {$die_width - $shard_width}]
set east_scan_y1 [expr {$north_bottom + $east_scan_height}]
set south_ports {}
foreach port [get_ports $south_pins] {
    if {[get_full_name $port] ni $east_scan_ports} {
        lappend south_ports $port
    }
}
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:0-$south_top
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$east_scan_y1-$east_y1
set_io_pin_constraint -pin_names [get_ports $east_scan_ports] -region right:$north_bottom-$east_scan_y1
set_io_pin_constraint -pin_names $south_ports -region bottom:0-$west_x1
set_io_pin_constraint -pin_names [get_ports $channel_pins] -region bottom:[expr {$channel_x1 - $vertical_channel}]-$channel_x1
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
