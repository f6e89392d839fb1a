# Borax shard floorplan and scan targets

# Utilization over the placeable area once placed: the specification's 54%
# within half a point
set utilization_band(place) {0.535 0.545}

# Areas that take no cells, as boxes in microns
set target_keep_outs {}

# Every port on the edge that faces the channel, in this order west to east
set target_pin_sides {
    lkup_req_* bottom
    install_* bottom
    newflow_* bottom
    lkup_rsp_* bottom
    clk_core bottom
    rst_core_n bottom
    scan_* bottom
}
set target_pin_order {lkup_req_* install_* newflow_* lkup_rsp_*}

# Way SRAMs in a row on the north edge, west to east, in mirrored pairs
set target_macro_rows {fakeram_256x128 {top {MY R0 MY R0}}}

# Instances that must stand in one orientation, by name
set target_instance_orientations {}

# Park buffer near the port edge: its bottom lies within this distance of the core's
set target_macro_near_edge {fakeregfile_64x64 {bottom 15.0}}

# Scan chains
set target_chains 18
set target_chain_limit 300
set target_sync_first {*first_stage*}

# Threshold flavours: SLVT share of the standard cells at most
set target_slvt_share 0.35
