# Views of a hardened level

source flow/lib/flow.tcl

# Load one corner alone, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)
set routed [expr {$source_stage in {route final}}]
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Copy the main mode's constraints without their driving cells
# The timing model would count the driving cell of every input, the clock
# port's too, into its arcs, which hides hold at the top. Files that the SDC
# sources from the project are copied inline, so their drivers go as well.
proc constraints_without_drivers {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative" && [file exists $sourced]} {
            lappend kept "# from $sourced" [constraints_without_drivers $sourced]
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}
set view_sdc [file join $view_dir ${top}_$corner.sdc]
set out [open $view_sdc w]
puts $out [constraints_without_drivers [lindex $sdc_files 0]]
close $out

# Load the stage and read those constraints
# Behind the tree, port budgets follow it and the clocks are propagated.
set ::clock_tree_built [expr {$source_stage ni {floorplan global_place place}}]
read_platform [list view $corner]
read_db [file join $build_dir $source_stage $top.odb]
hook messages
with_output_to_variable text {read_sdc $view_sdc}
puts -nonewline $text
fail_on_lines $text $sdc_fault_patterns "constraint matches nothing"
unset_case_analysis [get_ports $scan_enable_port]

# Leave the derates to the level above, which puts its own on the view's
# arcs. With the partition's 5% in the view, the top derated the arcs twice,
# and read the insertion delay 50 ps over the registers' mean at SS, so its
# tree clocked the partitions that much early.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $wire_rc_tcl
set_layers
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Time the routed level on its extracted wires, and keep them for the top
if {$routed} {
    set spef [file join $view_dir ${top}_$corner.spef]
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Write the mean clock arrival at the registers, which the level above
# aligns its own registers with
set latency_file [open [file join $view_dir ${top}_$corner.latency] w]
puts $latency_file [format %.1f [register_mean_arrival view]]
close $latency_file

# Write the timing view, and the abstract once
write_timing_model -corner view -library_name ${top}_$corner [file join $view_dir ${top}_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
}
puts "flow: $corner view of $top from $source_stage"
