# Borax cluster settings

source flow/lib/asap7.tcl

# Constraints, main mode first
set sdc_files {constraints/borax_cluster_func.sdc constraints/borax_cluster_shift.sdc}
set scan_enable_port scan_en

# Partition views
if {![info exists shard_views]} {
    set shard_views build/borax_shard/views
}
set hard_macros {borax_shard}

# Synthesis
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_lefs [concat [lmap master $macro_masters {macro_lef $master}] [file join $shard_views borax_shard.lef]]
set macro_libs_slow [concat [lmap master $macro_masters {macro_lib $master}] [file join $shard_views borax_shard_SS.lib]]
set macro_libs_fast [concat [lmap master $macro_masters {macro_lib $master}] [file join $shard_views borax_shard_FF.lib]]
set synth_libs [corner_libs SS]
set synth_macro_libs [lmap master $macro_masters {macro_lib $master}]
set synth_parameters {}
set synth_effort medium

# Outline. The partitions stand in two rows across a horizontal channel,
# the south row shifted east by the region width, so the west region lies
# beside the south-west copy and the east region beside the north-east
# copy. The region width is set for 52% over the placeable area. The
# partition's size comes from its abstract, and the outline is whole sites
# and rows, with the channel at most 12 um.
set shard_width 126.63
set shard_height 126.63
set shard_lef [file join $shard_views borax_shard.lef]
if {[file exists $shard_lef]} {
    set stream [open $shard_lef]
    regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $stream] -> shard_width shard_height
    close $stream
}
set site_width 0.054
set row_height 0.27
set region_width 63.72
set keepout_size 50.0
set vertical_channel 6.0
set channel_limit 12.0
set island_width 24.0
set south_island_width 15.0
set die_width [format %.3f [expr {ceil((2 * $shard_width + $vertical_channel + $region_width) / $site_width) * $site_width}]]
set die_height [format %.3f [expr {floor((2 * $shard_height + $channel_limit) / $row_height) * $row_height}]]
set north_shards {u_shard0 u_shard1}
set south_shards {u_shard2 u_shard3}
set tap_distance 25

# Rows stop 0.1 um short of the partitions. Rows cut at a partition's edge
# ended 0 to 12 nm from its obstruction, and the rails along them gave the
# router 2,895 spacing faults and shorts down the vertical channels.
set macro_halo 0.1
set sram_halo 1.0
set power_nets VDD
set ground_nets VSS

# Keep-out at the north-east corner, and the channel less its repeater
# islands at the mouths of the vertical channels. The south island ends at
# the east side of its vertical channel, because its rows and strap vias
# cut the tracks where the channel is the only way into the east region.
set keep_out_boxes [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set strip_box [list [expr {2 * $shard_width + $vertical_channel}] [expr {$die_height - $keepout_size}] \
    [lindex $keep_out_boxes 0] $die_height]
set south_top $shard_height
set north_bottom [expr {$die_height - $shard_height}]
set north_mouth [expr {$shard_width + $vertical_channel / 2.0}]
set south_mouth_east [expr {$die_width - $shard_width}]
set island_spans [list \
    [expr {$north_mouth - $island_width / 2.0}] [expr {$north_mouth + $island_width / 2.0}] \
    [expr {$south_mouth_east - $south_island_width}] $south_mouth_east]
set channel_boxes {}
set channel_from 0.0
foreach {island_x0 island_x1} $island_spans {
    lappend channel_boxes $channel_from $south_top $island_x0 $north_bottom
    set channel_from $island_x1
}
lappend channel_boxes $channel_from $south_top $die_width $north_bottom
set channel_boxes [lmap value $channel_boxes {format %.3f $value}]

# Region bounds, by instance name
set west_cells {u_ingress* u_request_crossbar* ingress_reset_n* request_reset_n*}
set east_cells {u_response* u_egress* u_insert* u_table* u_ahb* u_status* egress_reset_n* shard_east_reset_n*}

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set west_pins {pipe*_req_*}
set east_pins {pipe*_rsp_*}
set east_scan_height 16.0
set south_pins {clk_core rst_core_n scan_in* scan_out*}
set channel_pins {ahb_* clk_fabric rst_fabric_n scan_en}

# Signal routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid and bumps
set bump_pitch 50.0
set bump_pad 16.0
# The array is aligned so that a column stands 1 um inside the east edge
# and a row 0.5 um below the keep-out. With the array at (25, 25) the east
# region under the keep-out was 80 um from a VSS bump and dropped 5.8%.
set bump_origin [list \
    [format %.3f [expr {fmod($die_width - $bump_pad / 2.0 - 1.0, $bump_pitch)}]] \
    [format %.3f [expr {fmod($die_height - $keepout_size - $bump_pad / 2.0 - 0.5, $bump_pitch)}]]]

# Scan: the core chains, then the fabric chain, with the counts of the RTL
# package, since its ports carry them
set stream [open rtl/common/borax_pkg.sv]
set package [read $stream]
close $stream
regexp {CORE_SCAN_CHAINS\s*=\s*(\d+)} $package -> core_scan_chains
regexp {FABRIC_SCAN_CHAINS\s*=\s*(\d+)} $package -> fabric_scan_chains
regexp {SHARD_SCAN_CHAINS\s*=\s*(\d+)} $package -> shard_scan_chains
set scan_chain_clocks [list clk_core $core_scan_chains clk_fabric $fabric_scan_chains]

# Chains of each clock by region, west first, so that no chain crosses the
# channel. The split follows the flops of each region at the first
# placement (7,696 west and 3,503 east on clk_core), for chains of at most
# 285 flops.
set scan_chain_regions [list \
    clk_core [list west 27 east [expr {$core_scan_chains - 27}]] \
    clk_fabric [list east $fabric_scan_chains]]

# Scan ports of the east region's own chains and of the east partitions
# (u_shard1, u_shard3), which leave on the east edge
set east_scan_ports {}
set index 0
foreach {clock chains} $scan_chain_clocks {
    foreach {region count} [dict get $scan_chain_regions $clock] {
        for {set chain 0} {$chain < $count} {incr chain} {
            if {$region eq "east"} {
                lappend east_scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
            }
            incr index
        }
    }
}
foreach shard {1 3} {
    for {set chain 0} {$chain < $shard_scan_chains} {incr chain} {
        set port_index [expr {$index + $shard * $shard_scan_chains + $chain}]
        lappend east_scan_ports "scan_in\[$port_index\]" "scan_out\[$port_index\]"
    }
}
set scan_sync_first {*first_stage*}
set scan_chain_limit 300
set scan_in_port scan_in
set scan_out_port scan_out

# Clock trees
set macro_clock_pins {clk wclk rclk}
# Clock tree: LVT buffers of the three largest sizes, whose leaves aim at
# a 50 ps edge. With RVT buffers from BUFx4 up and the builder's 37.5 ps
# aim, the shard's tree had seven levels and 272 to 283 ps of insertion at
# the slow corner; these give five levels and 208 to 222 ps on the same
# placement. The derates act on the clock paths that two registers do not
# share, so a shorter tree needs fewer hold buffers.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
# SRAM clock pins hang on a twin of the nearest register leaf buffer
set sram_clock_buffer ""

# Buffer put in front of a partition's clock pin to align its registers,
# and its delay at SS in ps
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_step 15.0

# Placement
set target_utilization 0.52
set place_density 0.60
# Highest cell density in percent of the strip beside the keep-out, in
# global placement
set strip_max_density 30
set setup_margin 0.0
# Hold margin of the repairs, in ps: the gap between the flow's hold on
# extracted wires and sign-off's, rounded up. The layout signed off at
# 34467bc read +12.0 ps in the flow and +11.4 ps at sign-off.
set hold_margin 1
# Hold repair on the global routes pads only the ends that miss the
# margin, and leaves the padding of near misses to the repair on the
# extracted wires. Padding them there put 1,529 buffers on 7 failing ends
# of the pipe request inputs in the first layout with spares, and two of
# them cost a request input 62 ps of setup at SS.
set route_hold_missed_only 1

# Spare cells (specification, Spare cells): groups on a lattice of
# 25 um over the core, moved to the nearest free row area or dropped
# where a third of a pitch holds none, and groups added until no free
# point of a row lies farther than spare_reach from a group's centre. The
# specification's bound is 30 um on the placed cells; 27 leaves room for
# the sample grid of the rows and the packing of a group.
set spare_pitch 25
set spare_reach 27
