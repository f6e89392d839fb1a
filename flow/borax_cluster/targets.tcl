# Borax cluster floorplan and scan targets

# Utilization over the placeable area once placed: the specification's 52%
# within half a point
set utilization_band(place) {0.515 0.525}

# Keep-out at the north-east corner
set target_keep_outs $keep_out_boxes

# Pipe requests west, responses and the east scan chains east, the rest south
set target_pin_sides {
    pipe*_req_* left
    pipe*_rsp_* right
    ahb_* bottom
    clk_* bottom
    rst_* bottom
}
foreach port $east_scan_ports {
    lappend target_pin_sides [string map {[ \\[ ] \\]} $port] right
}
lappend target_pin_sides scan_* bottom
set target_pin_order {clk_core ahb_*}

# Partitions with their ports toward the channel, and the SRAMs under the
# keep-out with the table pair facing each other
set target_macro_rows {}
set target_macro_near_edge {}
set target_instance_orientations {
    u_shard0 R0
    u_shard1 R0
    u_shard2 MX
    u_shard3 MX
    {u_table.g_bank\[0\].u_sram.u_macro} MY
    {u_table.g_bank\[1\].u_sram.u_macro} R0
    u_insert.u_queue.u_macro MY
}

# Scan chains: the core chains and the fabric chain
set target_chains [expr {$core_scan_chains + $fabric_scan_chains}]
set target_chain_limit 300
set target_sync_first {*first_stage*}

# Threshold flavours: SLVT share of the standard cells at most
set target_slvt_share 0.35
