# Placement stage

source flow/lib/flow.tcl
load_stage global_place
hook place_begin
set report_dir [file join $build_dir place]
file mkdir $report_dir

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design
level_step after_repair
save_stage place_repair

# Place again for timing
global_placement -timing_driven -incremental -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
save_stage place_timing

# Repair setup at the slow corner, with the fast corner loaded
repair_timing -setup -setup_margin $setup_margin
save_stage place_resize

# Legalize
level_step before_legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report
estimate_parasitics -placement
set utilization_figures [utilization]
report_to utilization.rpt {report_utilization $::utilization_figures}
report_to cells.rpt {report_cell_counts}
report_timing_summary place
hook place_end
save_stage place
