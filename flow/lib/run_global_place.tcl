# Global placement stage

source flow/lib/flow.tcl
load_stage floorplan
hook global_place_begin

# Place for wire length, with the scan chains still open
global_placement -density $place_density -pad_left 1 -pad_right 1

# Remove the floorplan's partial blockages, which served global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Stitch the chains by location
set report_dir [file join $build_dir global_place]
file mkdir $report_dir
set chains [scan_stitch]
set out [open [file join $report_dir scan_chains.rpt] w]
foreach chain $chains {
    puts $out [join $chain \t]
}
close $out

# Spare cells, after the chains so that no spare flop joins one
set spare_figures [place_spares]
report_to spares.rpt {report_spares}

# Check what CI holds the flow to
check_macros
check_supplies 0
check_constraints

hook global_place_end
save_stage global_place
