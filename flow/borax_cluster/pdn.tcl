# Borax cluster power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the low straps out of the horizontal channel, which is for signals.
# Obstructions on M5 to M7 stand there while the grid is built and are
# taken away afterwards. They stop 0.6 um short of the channel's edges, so
# that the straps still reach the rails of the last rows beside it.
set edge 0.6
set held_boxes {}
foreach {x0 y0 x1 y1} $channel_boxes {
    lappend held_boxes [list $x0 [expr {$y0 + $edge}] $x1 [expr {$y1 - $edge}]]
}

# Cover those 0.6 um along a partition's edge as well
# No row lies there, and the strap stubs that pdngen left there broke the
# router's end-of-line spacing against the wires of the partition's pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "borax_shard"} {
        continue
    }
    set box [$inst getBBox]
    set part_x0 [ord::dbu_to_microns [$box xMin]]
    set part_x1 [ord::dbu_to_microns [$box xMax]]
    set part_y0 [ord::dbu_to_microns [$box yMin]]
    set part_y1 [ord::dbu_to_microns [$box yMax]]
    foreach {x0 y0 x1 y1} $channel_boxes {
        set from [expr {max($x0, $part_x0)}]
        set to [expr {min($x1, $part_x1)}]
        if {$from >= $to} {
            continue
        }
        if {abs($part_y1 - $y0) < 0.01} {
            lappend held_boxes [list $from $y0 $to [expr {$y0 + $edge}]]
        }
        if {abs($part_y0 - $y1) < 0.01} {
            lappend held_boxes [list $from [expr {$y1 - $edge}] $to $y1]
        }
    }
}
set held {}
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    foreach held_box $held_boxes {
        lassign $held_box x0 y0 x1 y1
        lappend held [odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
}

# Keep the M5 straps of the repeater islands off the partitions' pins
# A strap that ended 0.2 um from a partition pin on its own track broke the
# router's end-of-line spacing against the pin's wire, so near each pin
# in an island the straps stop 0.6 um from the partition's edge. The
# channel outside the islands has no straps at all.
set m5 [$tech findLayer M5]
set pin_holds 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "borax_shard"} {
        continue
    }
    set part_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "M5"} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set in_channel 0
            foreach {x0 y0 x1 y1} $channel_boxes {
                if {$x >= $x0 && $x <= $x1} {
                    set in_channel 1
                }
            }
            if {$in_channel} {
                continue
            }
            if {[$box yMax] == [$part_box yMax]} {
                set y0 [$part_box yMax]
                set y1 [expr {$y0 + [ord::microns_to_dbu 0.6]}]
            } elseif {[$box yMin] == [$part_box yMin]} {
                set y1 [$part_box yMin]
                set y0 [expr {$y1 - [ord::microns_to_dbu 0.6]}]
            } else {
                continue
            }
            lappend held [odb::dbObstruction_create $block $m5 \
                [expr {[$box xMin] - [ord::microns_to_dbu 0.3]}] $y0 [expr {[$box xMax] + [ord::microns_to_dbu 0.3]}] $y1]
            incr pin_holds
        }
    }
}
puts "floorplan: M5 straps held off $pin_holds partition pins in the repeater islands"

# Rails and straps in the top's own rows
# Each layer from M5 to M8 has straps, and each pair of neighbouring layers
# is joined where their straps cross, so every via lands on a strap above
# and below it. Vias from M5 straight to the M8 mesh needed an M6 and an M7
# patch in between: the M6 patch stood 1.9 um tall against the deck's 0.64
# um (M6.W.2), and the 32 nm M7 patch left its V7 without enclosure
# (V7.M7.EN.1), on 185 of the 924 windows. The M7 straps alternate VDD and
# VSS every 5.4 um, so every island and region holds both rails on M7.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.5

# Mesh for the bumps over the whole cluster but the keep-out
# The straps are as wide as the deck allows (2 um) at its spacing for wide
# wires (1 um). At 1.6 um on an 8 um pitch the partition pins of u_shard1
# dropped 2.3% 22 um from a bump at the bench's latency run, and 1.2% with
# these.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Vias between neighbouring layers. The cut pitches keep the V6, V7 and V8
# arrays at the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions join the mesh at their M7 pins
define_pdn_grid -name partitions -macro -cells borax_shard -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM supply pins on M4 join the M5 straps
# Straps of their own over the table SRAMs, at 1.08 or 2.16 um, took the
# M5 tracks that the wires from the channel need beside the keep-out, and
# global routing overflowed.
define_pdn_grid -name memories -macro -cells {fakeram_256x64} -halo $sram_halo
add_pdn_connect -grid memories -layers {M4 M5}

# Insert queue supply, with a grid of its own
# Its register file draws 6 mW by its Liberty view, and with only the
# core's M5 straps at 5.4 um over it its pins dropped 3.8% on VSS at the
# bench's latency run. M5 straps at a fifth of that pitch join the pins by
# many more vias, and M6 and M7 straps at 2.16 um carry them up to the M8
# mesh, strap to strap as in the core grid.
define_pdn_grid -name queue -macro -cells {fakeregfile_64x64} -halo $sram_halo
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid queue -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid queue -layers {M7 M8} -cut_pitch {0.078 0.078}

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
# The south pins stop 0.5 um short of u_shard2, whose edge the reset pin's
# M4 jog touched at 84 nm.
set_io_pin_constraint -pin_names $south_ports -region bottom:0-[expr {$west_x1 - 0.5}]
# The channel pins keep 0.5 um from both partitions too. ahb_haddr[10],
# placed 84 nm from u_shard3, left its via 61 nm from the partition's
# edge, under the wide-metal spacing, however often it was routed.
set_io_pin_constraint -pin_names [get_ports $channel_pins] -region bottom:[expr {$channel_x1 - $vertical_channel + 0.5}]-[expr {$channel_x1 - 0.5}]

# Keep the pins of release 1.0.1, which the pin placer chose under the
# constraints above, so that a new netlist moves none of them. The placer
# runs only for a top with no kept pins.
set kept_pins [file join $level_dir pins.tcl]
if {[file exists $kept_pins]} {
    source $kept_pins
    set tech [[ord::get_db] getTech]
    foreach pin $fixed_pins {
        lassign $pin name layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "kept pin $name is no port of $top"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            fail "port [$bterm getName] has no kept pin"
        }
    }
    puts "floorplan: [llength $fixed_pins] pins kept from [file tail $kept_pins]"
} else {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}
