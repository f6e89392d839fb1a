# Views of a hardened level

source flow/lib/flow.tcl

# Load one corner alone, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)

# Behind the clock tree, time with propagated clocks and budgets that follow it
set ::clock_tree_built [expr {$source_stage ni {floorplan global_place place}}]
load_stage $source_stage [list view $corner]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Take the ports' driving cells out of the arcs
# The timing model would count the clock port's driver into every arc, which
# hides hold at the top.
set_drive 0 [all_inputs]

# Write the timing view, and the abstract once
estimate_parasitics -placement
write_timing_model -corner view -library_name ${top}_$corner [file join $view_dir ${top}_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
}
puts "flow: $corner view of $top from $source_stage"
