# Synthesis of one level

# Level folder, design file list, output folder and threads
lassign $argv level_dir design_tcl out_dir threads
source $design_tcl
source [file join $level_dir setup.tcl]

set_thread_count $threads
file mkdir $out_dir

# Read the slow corner, standard cells first
foreach lib $synth_libs {
    read_liberty $lib
}
foreach lib $synth_macro_libs {
    read_liberty $lib
}
# Read the kit's LEF for wire estimates; hardened levels stay black boxes
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
flow_source $wire_rc_tcl
set_dont_use $dont_use_cells

# Keep registers as written, so that the RTL check can pair them
set_register_policy keep
set_keep_registers

# Keep each register's polarity, and build a choice as gates where the
# cells would otherwise show x from power-up that the RTL does not, so the
# netlist simulates in four states like the RTL
set_design_rules -same_polarity -needed_arms

# Keep units apart in the cell count, but optimise across them
set_keep_hierarchy -all -across

# Read the RTL, with hardened levels as black boxes
set rtl_options [list -top $top]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach {name value} $synth_parameters {
    lappend rtl_options -parameter $name=$value
}
foreach box $hard_macros {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $rtl_files

read_sdc -read_dir /opt/signoff [lindex $sdc_files 0]

synthesize -effort $synth_effort -stages [file join $out_dir stages]

# Write the netlist and the reports
write_netlist -flat -paths [file join $out_dir $top.v]
write_register_record -flat [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
report_cell_usage > [file join $out_dir cells_by_module.rpt]
report_checks -path_count 20 > [file join $out_dir paths.rpt]

# Count the cells by unit and by threshold flavour
# A unit is the first level of a cell's instance path, without its index.
set flavours [dict create]
set units [dict create]
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        regsub {\[[0-9]+\]$} $unit {} unit
    } else {
        set unit (top)
    }
    dict incr units $unit
    set master [get_property $cell ref_name]
    if {![regexp $flavour_pattern $master -> flavour]} {
        continue
    }
    dict incr flavours $flavour
    incr total
}
set report [open [file join $out_dir cells_by_unit.rpt] w]
puts $report "unit cells"
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %7d" $unit [dict get $units $unit]]
}
close $report
set report [open [file join $out_dir vt_share.rpt] w]
puts $report "flavour cells share_pct"
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $report [format "%-7s %5d %6.2f" $flavour $count $share]
}
close $report
puts "synthesis: $total standard cells, by unit in cells_by_unit.rpt, by flavour in vt_share.rpt"
