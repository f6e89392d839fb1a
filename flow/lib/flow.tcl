# Flow library

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set level_dir [file join flow $level]
source [file join $build_dir design.tcl]
source [file join $level_dir setup.tcl]
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
source scripts/utilization.tcl

# A level's own steps, as procedures in its hooks.tcl
if {[file exists [file join $level_dir hooks.tcl]]} {
    source [file join $level_dir hooks.tcl]
}

# Stop the run with a message
# The message also goes to standard error, since a report that is being
# captured would swallow it.
proc fail {message} {
    puts "ERROR: $message"
    puts stderr "ERROR: $message"
    exit 1
}

# Run a hook of the tool layer, where it has one: the one that every level
# shares, then the level's own
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    foreach file [list [file join $::env(FLOW_HOOKS) $name.tcl] [file join $::env(FLOW_HOOKS) $::level $name.tcl]] {
        if {[file exists $file]} {
            puts "flow: hook [file rootname $file]"
            uplevel #0 [list source $file]
        }
    }
}

# Run a level's own step, where the level defines one
proc level_step {name} {
    if {[llength [info procs ::$name]]} {
        puts "flow: level step $name"
        $name
    }
}

# Read the technology, the cells and the timing corners
# Each corner is a name and the kit's corner. The SRAM views are typical
# only and serve every corner.
proc read_platform {{corners {slow SS fast FF}}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners {*}[dict keys $corners]
    dict for {name kit_corner} $corners {
        set macro_libs [expr {$kit_corner eq "FF" ? $::macro_libs_fast : $::macro_libs_slow}]
        foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
            read_liberty -corner $name $lib
        }
    }
}

# Fail where a report holds a line that matches one of the patterns
proc fail_on_lines {text patterns what} {
    foreach line [split $text \n] {
        foreach pattern $patterns {
            if {[regexp -- $pattern $line]} {
                fail "$what: $line"
            }
        }
    }
}

# Read the main mode's constraints and the wire values
# A name that matches nothing stops the run. The tool layer's hook gives
# the messages that mark one.
proc read_constraints {} {
    hook messages
    if {![info exists ::sdc_fault_patterns]} {
        fail "no message patterns to judge the constraints by"
    }
    with_output_to_variable text {read_sdc [lindex $::sdc_files 0]}
    puts -nonewline $text
    fail_on_lines $text $::sdc_fault_patterns "constraint matches nothing"

    # Leave scan enable free in the flow, so that shift paths get hold repair
    unset_case_analysis [get_ports $::scan_enable_port]

    source $::wire_rc_tcl
    set_dont_use $::dont_use_cells
}

# Routing layers, once the floorplan has tracks
proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Load the database that a stage left
proc load_stage {stage {corners {slow SS fast FF}}} {
    read_platform $corners
    read_db [file join $::build_dir $stage $::top.odb]
    read_constraints
    set_layers
}

# Save the database, a DEF and a netlist of a stage
proc save_stage {stage} {
    set dir [file join $::build_dir $stage]
    file mkdir $dir
    write_db [file join $dir $::top.odb]
    write_def [file join $dir $::top.def]
    write_verilog -remove_cells [concat $::tap_master $::filler_masters] [file join $dir $::top.v]
    puts "flow: saved $stage in $dir"
}

# Write a report file
# Buffer the logic that repair left on an input port
# buffer_ports passes by a port that already drives a buffer, and setup
# repair takes out buffers, port buffers too, so a port can end up with
# logic on it after any repair.
proc buffer_port_logic {} {
    set block [ord::get_db_block]
    set mended 0
    foreach port [get_ports -quiet -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
            continue
        }
        set logic {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend logic $pin
            }
        }
        if {[llength $logic]} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $logic -buffer_name port_mend -net_name port_mend
            incr mended
        }
    }
    puts "flow: $mended input ports with logic on them buffered"
}

proc report_to {file script} {
    set path [file join $::report_dir $file]
    with_output_to_variable text $script
    set out [open $path w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
}

# A check_setup report without its list of unclocked register pins where
# every pin of it is a spare flop's clock pin on its group's clock tie,
# which holds it low until a change uses it
proc spare_clock_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_g[0-9]+_tielo0_net$} [$net getName]]}]
}

proc spare_clock_pins_dropped {text} {
    set kept {}
    set block {}
    set others 0
    foreach line [concat [split $text \n] {{}}] {
        if {[llength $block] && [regexp {^\s+(\S+)$} $line -> pin]} {
            lappend block $line
            if {![spare_clock_pin $pin]} {
                set others 1
            }
            continue
        }
        if {[llength $block]} {
            if {$others} {
                lappend kept {*}$block
            } else {
                puts "flow: [expr {[llength $block] - 1}] spare flop clock pins are tied low"
            }
            set block {}
        }
        if {[regexp {unclocked register} $line]} {
            set block [list $line]
            set others 0
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

# Fail where constraints leave an endpoint untimed or a clock missing
proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    puts -nonewline $text
    set out [open [file join $::report_dir check_setup.rpt] w]
    puts -nonewline $out $text
    close $out
    fail_on_lines [spare_clock_pins_dropped $text] $::setup_fault_patterns "constraints are incomplete"
    puts "flow: constraints cover every endpoint"
}

# Fail where a supply pin or a supply net is open
# Before detailed placement the cells are off their rows, so the grid is
# then checked as a floorplan and the cells by their supply pins alone.
proc check_supplies {{legal 1}} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
    foreach net [concat $::power_nets $::ground_nets] {
        set options [list -net $net]
        if {!$legal} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            fail "supply net $net is not connected: $message"
        }
    }
}

# Timing summary: setup at the slow corner, hold at both
proc report_timing_summary {stage {hold 0}} {
    set ::report_dir [file join $::build_dir $stage]
    report_to timing.rpt {
        puts "setup, slow corner"
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    if {$hold} {
        report_to hold.rpt {
            puts "hold"
            report_worst_slack -min -digits 1
            report_tns -min -digits 1
            report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
            report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
        }
    }
}

# Fail where a macro lies outside the core, overlaps another or is off grid
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "flow: [llength $macros] macros placed, inside the core and apart"
}

# Cells by unit and by threshold flavour
# A unit is the first level of an instance's name. Cells that placement and
# repair add have no such level and are counted apart.
proc report_cell_counts {} {
    set physical [concat $::tap_master $::filler_masters]
    set units {}
    set flavours {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^([^./]+)[./]} $name -> unit]} {
            regsub {\\?\[[0-9]+\\?\]$} $unit {} unit
        } elseif {[regexp {^_[0-9]+_$|\$} $name]} {
            set unit (top)
        } else {
            set unit "(added in layout)"
        }
        dict incr units $unit
        if {[regexp $::flavour_pattern $master -> flavour]} {
            dict incr flavours $flavour
            incr cells
        }
    }
    puts "cells by unit"
    foreach unit [lsort [dict keys $units]] {
        puts [format "  %-32s %7d" $unit [dict get $units $unit]]
    }
    puts "standard cells by threshold flavour"
    foreach flavour {R L SL} {
        set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
        puts [format "  %-4s %7d %6.2f %%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
    }
}

# Count the gcell edges over capacity, from the congestion report
# The router writes the report only where it leaves congestion, so an old
# report is deleted before each route.
proc overflow_edges {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Route globally again from scratch where an incremental route left more
# overflow than the level allows, and stop if that does not mend it
proc check_overflow {congestion_file} {
    set allowed [expr {[info exists ::overflow_edges_allowed] ? $::overflow_edges_allowed : 0}]
    if {[overflow_edges $congestion_file] > $allowed} {
        puts "flow: [overflow_edges $congestion_file] gcell edges over capacity, routing globally again"
        file delete -force $congestion_file
        global_route -congestion_report_file $congestion_file
    }
    if {[overflow_edges $congestion_file] > $allowed} {
        fail "global routing left [overflow_edges $congestion_file] gcell edges over capacity"
    }
    if {[overflow_edges $congestion_file]} {
        puts "flow: global routing left [overflow_edges $congestion_file] gcell edges over capacity, at most $allowed allowed"
    } else {
        puts "flow: global routing left no overflow"
    }
}

# Repair hold, with the delay cells free for it alone
# Freed for every repair, they became port buffers and slew buffers too,
# where a weak cell serves badly.
proc repair_hold {margin {missed_only 0}} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin {*}[expr {$missed_only ? "-hold_missed_only" : ""}]
    set_dont_use $::delay_cells
}
