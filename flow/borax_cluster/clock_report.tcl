# Clock arrival report

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "clock"}]
set corners {slow SS typical TT fast FF}

# Load the stage with a view of every corner
set ::clock_tree_built 1
load_stage $stage $corners
set_propagated_clock [all_clocks]
set spef [file join $build_dir $stage $top.spef]
if {[file exists $spef]} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
    puts "clock report: $stage on extracted wires"
} else {
    estimate_parasitics -placement
    puts "clock report: $stage on estimated wires"
}

# Read the partition's insertion delay tables, rise edge
# The view gives the earliest and latest clock arrival inside the
# partition as a function of the slew at its clock pin.
proc insertion_tables {file pin} {
    set in [open $file]
    set text [read $in]
    close $in
    set start [string first "pin(\"$pin\")" $text]
    set text [string range $text $start [expr {$start + 6000}]]
    set index [lindex [regexp -inline {index_1\("([^"]+)"\)} [string range $text 0 0]] 1]
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text]
        regexp {cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> values
        dict set tables $type [split $values ,]
    }
    return $tables
}
set slews {0 5 10 20 40 80 160 319.459}
proc interpolate {slews values slew} {
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Arrival of the rising edge at a pin, midway between early and late
proc arrival {corner pin {clock clk_core}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Slew at a partition clock pin, from the capture side of a path into it
proc pin_slew {corner instance} {
    with_output_to_variable text {
        report_checks -path_delay max -scene $corner -to [get_pins $instance/lkup_req_valid] -format full_clock_expanded -fields slew -digits 1
    }
    set slew ""
    foreach line [split $text \n] {
        if {[regexp "^\\s*(\[\\d.\]+)\\s+\[-\\d.\]+\\s+\[-\\d.\]+ \\^ $instance/clk_core " $line -> value]} {
            set slew $value
        }
    }
    return $slew
}

# Sort the clock pins of clk_core
set registers {}
set gates {}
set memories {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "borax_shard"} {
        continue
    } elseif {$master in $macro_masters} {
        lappend memories $pin
    } else {
        lappend registers $pin
    }
}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gates $pin
    }
}
set fabric_registers [all_registers -clock_pins -clock [get_clocks clk_fabric]]
puts "clock report: [llength $registers] register, [llength $gates] clock gate and [llength $memories] SRAM clock pins on clk_core"

# Count the buffers of each tree
set fabric_buffers [llength [get_cells -quiet clkbuf_*_clk_fabric]]
set core_buffers [expr {[llength [get_cells -quiet {clkbuf_* sram_clkbuf_*}]] - $fabric_buffers}]
puts "clock report: clk_core tree has $core_buffers buffers, clk_fabric tree $fabric_buffers"

# Report each corner
dict for {corner kit_corner} $corners {
    set times {}
    foreach pin $registers {
        set time [arrival $corner $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [llength $times]
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    set p5 [lindex $times [expr {int(0.05 * $count)}]]
    set p95 [lindex $times [expr {int(0.95 * $count)}]]
    puts [format "clock report: %-7s top registers %5d  earliest %6.1f  5%% %6.1f  mean %6.1f  95%% %6.1f  latest %6.1f  spread %5.1f ps" \
        $corner $count [lindex $times 0] $p5 $mean $p95 [lindex $times end] $spread]
    set outside 0
    foreach time $times {
        if {abs($time - $mean) > 30.0} {
            incr outside
        }
    }
    puts [format "clock report: %-7s top registers more than 30 ps from the mean: %d" $corner $outside]

    set gate_times [lsort -real [lmap pin $gates {arrival $corner $pin}]]
    if {[llength $gate_times]} {
        puts [format "clock report: %-7s clock gates %d  earliest %6.1f  latest %6.1f ps" $corner [llength $gate_times] [lindex $gate_times 0] [lindex $gate_times end]]
    }
    foreach pin $memories {
        set time [arrival $corner $pin]
        puts [format "clock report: %-7s SRAM %-44s %6.1f ps, %+6.1f from the mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }

    set tables [insertion_tables [file join $shard_views borax_shard_$kit_corner.lib] clk_core]
    foreach shard [concat $north_shards $south_shards] {
        set time [arrival $corner $shard/clk_core]
        set slew [pin_slew $corner $shard]
        if {$slew eq ""} {
            set slew 20.0
        }
        set inside_min [interpolate $slews [dict get $tables min_clock_tree_path] $slew]
        set inside_max [interpolate $slews [dict get $tables max_clock_tree_path] $slew]
        set inside [expr {$time + $inside_max}]
        puts [format "clock report: %-7s %s pin %6.1f ps, slew %4.1f, insertion %5.1f to %5.1f, registers at %6.1f, %+6.1f from the mean" \
            $corner $shard $time $slew $inside_min $inside_max $inside [expr {$inside - $mean}]]
    }
}
# Report the fabric tree
dict for {corner kit_corner} $corners {
    set times [lsort -real [lmap pin $fabric_registers {arrival $corner $pin clk_fabric}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock report: %-7s fabric registers %d  earliest %6.1f  mean %6.1f  latest %6.1f  spread %5.1f ps" \
        $corner [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
report_clock_skew -include_internal_latency -digits 1
