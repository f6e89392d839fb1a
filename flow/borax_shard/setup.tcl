# Borax shard settings

source flow/lib/asap7.tcl

# Constraints, main mode first
set sdc_files {constraints/borax_shard_func.sdc constraints/borax_shard_shift.sdc}
set scan_enable_port scan_en

# Synthesis
set hard_macros {}
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters {macro_lef $master}]
set macro_libs_slow [lmap master $macro_masters {macro_lib $master}]
set macro_libs_fast $macro_libs_slow
set synth_libs [corner_libs SS]
set synth_macro_libs $macro_libs_slow
set synth_parameters {}
set synth_effort medium

# Floorplan
# The core is sized for the utilization until the outline is frozen in
# core_size, as {width height} in microns. The frozen outline is 130.41 um
# on a side (483 rows, 2,415 sites), with the 1.08 um margin all round: the
# first placements at 129.6 um gave 54.57% over the placeable area, against
# the specification's 54%.
set core_utilization 0.54
set core_aspect 1.0
set core_size {128.25 128.25}
set core_margin 1.08
set tap_distance 25
set macro_halo 1.0
set keep_out_boxes {}
set channel_boxes {}
set power_nets VDD
set ground_nets VSS

# Signal routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chain_clocks {clk_core 18}
set scan_chain_limit 300
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first {*first_stage*}

# Placement and repair, margins in ps
set place_density 0.62
set setup_margin 0.0
# Hold margin of the repairs, in ps: the gap between the flow's hold on
# extracted wires and sign-off's, rounded up. The layout signed off at
# 34467bc read +14.4 ps in the flow and +14.0 ps at sign-off, and flat
# timing read the same +14.4 ps inside each copy at the top.
set hold_margin 1

# Clock tree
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
# SRAM clock pins hang on a buffer of their own beside the nearest
# register leaf. It is the smallest clock buffer, since it drives one pin:
# a copy of a BUFx12f leaf buffer there raised the static drop beside it to
# 0.57%, over the 0.5% limit.
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Spare cells (specification, Spare cells): groups on a lattice of
# 36 um over the core, moved to the nearest free row area or dropped
# where a third of a pitch holds none, and groups added until no free
# point of a row lies farther than spare_reach from a group's centre. The
# specification's bound is 30 um on the placed cells; 27 leaves room for
# the sample grid of the rows and the packing of a group.
set spare_pitch 36
set spare_reach 27
