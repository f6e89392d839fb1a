# Hold ECO stage

source flow/lib/flow.tcl

# Load the routed level behind its tree
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
hook eco_begin
set report_dir [file join $build_dir eco]
file mkdir $report_dir
source [file join $level_dir route.tcl]

# Time the routed wires
proc read_extraction {name} {
    set spef [file join $::report_dir $name.spef]
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_extraction before
report_to before.rpt {
    puts "routed, before the ECO"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# Repair hold on the extracted wires
# Global routing estimates the wires short, so its repair leaves less hold
# than its margin once they are extracted. The new buffers are placed,
# routed and filled around like the rest.
remove_fillers
global_route -start_incremental
level_step eco_repair
repair_hold $eco_hold_margin
level_step after_eco_hold

# Repair setup on the extracted wires too
# Sign-off's extraction reads a few ps worse than the flow's, so a level
# can ask for a setup margin here. Hold is repaired again after it, since
# resizing can take hold margin away.
if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
}
buffer_port_logic
level_step before_legalize
detailed_placement
check_placement -verbose
file delete -force [file join $report_dir congestion.rpt]
global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]

# Route again from scratch where the incremental route left overflow
check_overflow [file join $report_dir congestion.rpt]

source flow/lib/detail_route.tcl
set violations [route_in_detail [file join $report_dir drc.rpt]]
puts "flow: $violations router violations left after the ECO"
report_to antenna.rpt {check_antennas -verbose}

# Count the fillers of every flavour as physical cells
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
}

# Fill the rows again
filler_placement $route_fill_masters
check_placement -verbose
check_macros
check_supplies

# Save before extraction, which drops the router's patches
hook eco_end
save_stage eco

# Report on the new wires
read_extraction after
report_to after.rpt {
    puts "routed, after the ECO"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
