# Clock tree stage

source flow/lib/flow.tcl
load_stage place
hook clock_begin
set report_dir [file join $build_dir clock]
file mkdir $report_dir

# Build the trees
source [file join $level_dir clock.tcl]

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers, which
# the sign-off command's budget procedure finds once the tree is marked built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_to clock_skew.rpt {report_clock_skew -digits 1}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Legalize
level_step before_legalize
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Report
estimate_parasitics -placement
report_to cells.rpt {report_cell_counts}
set utilization_figures [utilization]
report_to utilization.rpt {report_utilization $::utilization_figures}
report_timing_summary clock 1
hook clock_end
save_stage clock
