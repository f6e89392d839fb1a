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
# core_size, as {width height} in microns.
set core_utilization 0.54
set core_aspect 1.0
set core_size {}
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
set hold_margin 10

# Clock tree
set macro_clock_pins {clk wclk rclk}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
