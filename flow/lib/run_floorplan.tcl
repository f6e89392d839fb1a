# Floorplan stage

source flow/lib/flow.tcl
hook floorplan_begin

read_platform

# Give the top layers their resistance
# The value is kept in the database's technology, so every later stage
# that loads the database has it.
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

read_verilog [file join $build_dir synth $top.v]
link_design $top
read_constraints

# Swap in the scan flops
scan_swap

# Outline, macros, blockages and pins
source [file join $level_dir floorplan.tcl]
set_layers
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join $level_dir pdn.tcl]
check_supplies
level_step after_floorplan

# Report and save
set report_dir [file join $build_dir floorplan]
file mkdir $report_dir
set utilization_figures [utilization]
report_to utilization.rpt {report_utilization $::utilization_figures}
hook floorplan_end
save_stage floorplan
