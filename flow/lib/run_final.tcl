# Final stage

source flow/lib/flow.tcl

# Load the routed level at the slow, typical and fast corners
set ::clock_tree_built 1
load_stage eco {slow SS typical TT fast FF}
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
hook final_begin
set report_dir [file join $build_dir final]
file mkdir $report_dir

# Count the fillers of every flavour as physical cells
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
}

# Save before extraction, which drops the router's patches from the database
save_stage final
write_sdc -no_timestamp [file join $report_dir $top.sdc]

# Extract the routed wires
# The kit has one set of extraction rules, so every corner reads the same SPEF.
set spef [file join $report_dir $top.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
}

# Report timing, power and cells
report_timing_summary final 1
report_to timing_typical.rpt {
    puts "setup and hold, typical corner"
    report_checks -path_delay max -corner typical -format end -digits 1
    report_checks -path_delay min -corner typical -format end -digits 1
}
report_to electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [open [file join $report_dir electrical.rpt]]
puts "flow: [regexp -all -line {VIOLATED} [read $electrical]] pins over their slew, capacitance or fanout limit"
close $electrical
report_to power.rpt {report_power -corner typical}
report_to cells.rpt {report_cell_counts}
set utilization_figures [utilization]
report_to utilization.rpt {report_utilization $::utilization_figures}
hook final_end
puts "flow: final reports in $report_dir"
