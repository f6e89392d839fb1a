# Borax shard routing settings

# Keep global routing off part of each layer's tracks
# M2 and M3 carry the pin access of the dense rows, and M6 loses tracks to
# its straps. M5 is derated less, since the SRAM pins in the gaps reach it.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.30

# Allow a few edges over the derated capacity
# The park buffer's own straps take M5 and M6 tracks beside it, and the
# global router then exceeds the derating above on a few dozen edges there,
# each with real tracks still free. The detailed router's markers, which
# sign-off counts, decide whether they route.
set overflow_edges_allowed 40

# Gate for the scan outputs: master, chain input, enable input, output
set scan_out_gate {AND2x2_ASAP7_75t_R A B Y}

# Fill the rows with plain fillers once routed
# The decap cells have M1 obstructions, which would sit on the router's pin
# access wires if placed after detailed routing.
set route_fill_masters {}
foreach flavour $flavours {
    lappend route_fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Seed of the detailed router, fixed so that runs repeat
set route_seed 0

# Hold margin of the ECO on extracted wires, in ps, that of the other repairs
set eco_hold_margin $hold_margin

# Setup margin of the ECO, in ps
# The first sign-off with the park buffer's grid missed setup by 0.6 ps on
# lkup_rsp_ready[0] to room_if_ready, where the flow's own extraction read
# +3.1 ps.
set eco_setup_margin 10
