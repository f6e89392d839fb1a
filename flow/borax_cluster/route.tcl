# Borax cluster routing settings

# Keep global routing off part of each layer's tracks
# The horizontal channel has no rows, pins or low straps, so it keeps 90% of
# its tracks. In the regions M2 and M3 also carry the pin access of dense
# rows, so they are cut further there. Cuts on M4 to M6 in the regions, as
# in the partition, overflowed the west region along its pin edge.
set_global_routing_layer_adjustment M2-M7 0.10
set region_boxes [list \
    [list 0.0 0.0 [expr {$die_width - 2 * $shard_width - $vertical_channel}] $south_top] \
    [list [expr {$shard_width + $vertical_channel + $shard_width}] $north_bottom $die_width $die_height]]
foreach box $region_boxes {
    foreach {layer adjustment} {M2 0.30 M3 0.20} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
}

# Fill the rows with plain fillers once routed
# The decap cells have M1 obstructions, which would sit on the router's pin
# access wires if placed after detailed routing.
set route_fill_masters {}
foreach flavour $flavours {
    lappend route_fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Seed of the detailed router, fixed so that runs repeat
set route_seed 0
