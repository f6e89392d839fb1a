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

# Allow gcell edges over the capacity that these cuts leave
# Global routing leaves about 50 edges 1 to 3 wires over it, where gcells
# straddle the pin edges of the table SRAMs or lie over them, and the
# router finds free tracks on every one. Before the strip beside the
# keep-out was capped, it left 120 to 240, and the detailed router routed
# 173 of them.
set overflow_edges_allowed 100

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

# Repair slews and setup on the extracted wires, ahead of the ECO's hold repair
# The route stage routes globally once more from scratch where its
# incremental route leaves congestion, and some wires come out longer than
# its repair saw. A flop of u_egress0 drove its output port through 21 fF
# at a 333 ps slew and missed setup by 24 ps at SS.
#
# The setup margin covers the gap to flat timing at the ports, whose
# reference register lies among the partitions' registers there and so
# launches every input 15.2 ps later (Borax-FC integration notes, Flat and
# view-based timing at the ports). With 10 ps, a pipe request input of
# the first layout with spares read +9.4 ps at sign-off and -2.4 ps flat.
proc eco_repair {} {
    repair_design
    repair_timing -setup -setup_margin 16
}

# Repair the slews that the hold buffers on the extracted wires bring,
# then hold again where that took some away. A delay cell that the hold
# repair put on the address net of both table SRAMs, 47 um apart, drove it
# at 357 ps against the limit of 320 ps at SS.
proc after_eco_hold {} {
    repair_design
    repair_hold $::eco_hold_margin
}

# Gate the top's own scan outputs with scan enable
# The RTL ties scan_out low and the testbench holds the netlist to that in
# function mode. The buffer that ends each of the top's chains, named or
# added by repair, becomes an AND gate with scan_en. The partitions' chains
# are gated inside the partitions. The ECO stage reads this file again and
# finds the gates in place.
set own_scan_chains [expr {$core_scan_chains + $fabric_scan_chains}]
if {![llength [get_cells -quiet scan_out_gate_*]]} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set enable_net [port_net $scan_enable_port]
    set gates 0
    for {set chain 0} {$chain < $own_scan_chains} {incr chain} {
        set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
        set port_net [$bterm getNet]
        set driver [net_driver $port_net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            fail "[$bterm getName] is not driven by a buffer"
        }
        if {[llength [$port_net getITerms]] != 1} {
            fail "the buffer at [$bterm getName] drives more than the port"
        }
        set buffer [$driver getInst]
        set chain_net NULL
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                set chain_net [$pin getNet]
            }
        }
        lassign [$buffer getLocation] x y
        odb::dbInst_destroy $buffer
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$gates]
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $port_net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gates
    }
    puts "flow: $gates scan outputs of the top's own chains gated with $scan_enable_port"
}
