# Power and static IR drop of a routed level

set started [clock milliseconds]

# Stop the session with a message
proc fail {message} {
    puts "power_ir: FAIL $message"
    puts stderr "power_ir: FAIL $message"
    exit 1
}

# Settings of the session
foreach name {POWER_LEVEL POWER_ODB POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT POWER_SUPPLY
              POWER_SOURCES POWER_MIN_ANNOTATED FLOW_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name in the environment"
    }
}
set level $::env(POWER_LEVEL)
set out_dir $::env(POWER_OUT)
set supply $::env(POWER_SUPPLY)
set macro_mw [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : {}}]
set partition_mw [expr {[info exists ::env(POWER_PARTITION_MW)] ? $::env(POWER_PARTITION_MW) : {}}]
file mkdir [file join $out_dir ir]
puts "power_ir: $level at the typical corner"

# Level settings, for the SRAM masters and the hardened levels
source flow/lib/asap7.tcl
source [file join flow $level setup.tcl]
set libs [corner_libs TT]
foreach master $macro_masters {
    lappend libs [macro_lib $master]
}
foreach macro $hard_macros {
    lappend libs [file join build $macro views ${macro}_TT.lib]
}
foreach file [concat $libs $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_VCD)] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# Read the cells and the routed level
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$::env(POWER_ODB) holds [$block getName], not $level"
}

# Read the mode's constraints behind the built tree
# A name that matches nothing stops the session. The tool layer's hook gives
# the messages that mark one.
set hook [file join $::env(FLOW_HOOKS) messages.tcl]
if {![file isfile $hook]} {
    fail "no message hook $hook"
}
source $hook
foreach sdc $::env(POWER_SDC) {
    if {[catch {with_output_to_variable text {read_sdc $sdc}} message]} {
        fail "constraints $sdc not read: $message"
    }
    puts -nonewline $text
    foreach line [split $text \n] {
        foreach pattern $sdc_fault_patterns {
            if {[regexp -- $pattern $line]} {
                fail "constraint matches nothing in $sdc: $line"
            }
        }
    }
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(POWER_SPEF)} message]} {
    fail "SPEF $::env(POWER_SPEF) not read: $message"
}

# Read the activity
if {[catch {read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)} message]} {
    fail "activity $::env(POWER_VCD) not read: $message"
}
with_output_to_variable text {report_activity_annotation}
set pin_count 0
set from_dump 0
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr pin_count $count
        if {$source eq "vcd"} {
            set from_dump $count
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in the activity annotation: $line"
    }
}
if {$pin_count == 0} {
    fail "the activity annotation counts no pins"
}
set share [expr {double($from_dump) / $pin_count}]
puts [format "power_ir: %d of %d pins (%.1f%%) take their activity from the dump" $from_dump $pin_count [expr {100 * $share}]]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
    with_output_to_variable text {report_activity_annotation -report_unannotated}
    set stream [open [file join $out_dir unannotated.txt] w]
    puts $stream $text
    close $stream
    fail [format "only %d of %d pins (%.1f%%) have activity from the dump, see %s" $from_dump $pin_count \
        [expr {100 * $share}] [file join $out_dir unannotated.txt]]
}

# Read the power of a group or of one instance from the JSON report, in watts
proc json_power {text group} {
    set number {[-+0-9.eE]+}
    set pattern "\"$group\": \\{\\s*\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)\\s*\\}"
    if {![regexp -- $pattern $text -> internal switching leakage total]} {
        fail "no $group group in the power report"
    }
    return [list $internal $switching $leakage $total]
}

proc instance_power {cell} {
    with_output_to_variable text {report_power -instances $cell -format json -digits 6}
    set number {[-+0-9.eE]+}
    set pattern "\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)"
    if {![regexp -- $pattern $text -> internal switching leakage total]} {
        fail "no power of [get_full_name $cell] in the power report"
    }
    return [list $internal $switching $leakage $total]
}

# Report the power by group
with_output_to_variable text {report_power -format json -digits 6}
set stream [open [file join $out_dir power.json] w]
puts $stream $text
close $stream
set figure_file [open [file join $out_dir figures.txt] w]
puts $figure_file [format "annotation dump %d pins %d" $from_dump $pin_count]
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    lassign [json_power $text $group] internal switching leakage total
    dict set groups $group $total
    puts $figure_file [format "group %s internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f" \
        $group [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
set total_mw [expr {1e3 * [dict get $groups Total]}]

# Give each SRAM its Liberty power and the estimate's remainder
foreach {master added_mw} $macro_mw {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} {
        fail "the limits add power to $master, which $level does not hold"
    }
    set liberty_mw 0.0
    foreach cell $cells {
        set cell_watts [lindex [instance_power $cell] 3]
        set liberty_mw [expr {$liberty_mw + 1e3 * $cell_watts}]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$cell_watts + $added_mw / 1e3}]
    }
    set total_mw [expr {$total_mw + [llength $cells] * $added_mw}]
    puts $figure_file [format "macro %s count %d liberty_mw %.4f added_mw %.4f" $master [llength $cells] $liberty_mw \
        [expr {[llength $cells] * $added_mw}]]
}

# Give each partition the power of its own run
# The partition's view carries no power of its own, but the timer charges
# it with the switching of the top's nets that its outputs drive. That
# current also flows through the partition's supply pins, so it is kept.
foreach {master each_mw} $partition_mw {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} {
        fail "$level holds no instance of $master"
    }
    set driven_mw 0.0
    foreach cell $cells {
        lassign [instance_power $cell] internal switching leakage total
        if {$internal != 0.0 || $leakage != 0.0} {
            fail "the view of [get_full_name $cell] carries internal or leakage power of its own"
        }
        set driven_mw [expr {$driven_mw + 1e3 * $switching}]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$switching + $each_mw / 1e3}]
    }
    set total_mw [expr {$total_mw + [llength $cells] * $each_mw}]
    puts $figure_file [format "partition %s count %d each_mw %.4f driven_mw %.4f" $master [llength $cells] $each_mw $driven_mw]
}
puts $figure_file [format "power total_mw %.4f" $total_mw]
puts [format "power_ir: %.2f mW in all" $total_mw]

# Give the layers the kit's resistance, and M8 and M9 the flow's
source $wire_rc_tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Write the sources of a partition from its supply pins
# The parent feeds each pin along its whole length, so every pin becomes a
# row of 1 um sources on its centre line.
if {$::env(POWER_SOURCES) eq "pins"} {
    foreach net_name {VDD VSS} volts [list $supply 0.0] {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            fail "$level has no $net_name pin"
        }
        set stream [open [file join $out_dir $net_name.vsrc] w]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                set x0 [ord::dbu_to_microns [$box xMin]]
                set y0 [ord::dbu_to_microns [$box yMin]]
                set x1 [ord::dbu_to_microns [$box xMax]]
                set y1 [ord::dbu_to_microns [$box yMax]]
                if {$y1 - $y0 >= $x1 - $x0} {
                    for {set y [expr {$y0 + 0.5}]} {$y <= $y1 - 0.5} {set y [expr {$y + 1.0}]} {
                        puts $stream [format "%.3f, %.3f, 1.0, %.3f" [expr {($x0 + $x1) / 2.0}] $y $volts]
                    }
                } else {
                    for {set x [expr {$x0 + 0.5}]} {$x <= $x1 - 0.5} {set x [expr {$x + 1.0}]} {
                        puts $stream [format "%.3f, %.3f, 1.0, %.3f" $x [expr {($y0 + $y1) / 2.0}] $volts]
                    }
                }
            }
        }
        close $stream
        if {[llength [lsort -unique $layers]] != 1} {
            fail "the $net_name pins of $level lie on [llength [lsort -unique $layers]] layers ([lsort -unique $layers])"
        }
        puts "power_ir: $net_name fed over [llength $layers] pins on [lindex $layers 0]"
    }
} elseif {$::env(POWER_SOURCES) ne "files"} {
    fail "POWER_SOURCES is $::env(POWER_SOURCES), not pins or files"
}

# Solve each net and find its worst pin
foreach net_name {VDD VSS} nominal [list $supply 0.0] {
    set vsrc [file join $out_dir $net_name.vsrc]
    if {![file isfile $vsrc] || [file size $vsrc] == 0} {
        fail "no sources of $net_name in $vsrc"
    }
    set stream [open $vsrc]
    set points [llength [lsearch -all -inline -not [split [read $stream] \n] {}]]
    close $stream
    set voltage_file [file join $out_dir ir $net_name.voltage.csv]
    file delete $voltage_file
    if {[catch {with_output_to_variable text {
            analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file}} message]} {
        fail "$net_name not solved: $message"
    }
    puts -nonewline $text
    if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+) V} $text -> grid_worst]
        || ![regexp {Total power\s*:\s*([-+0-9.eE]+) W} $text -> grid_power]
        || ![regexp {Supply voltage\s*:\s*([-+0-9.eE]+) V} $text -> grid_supply]} {
        fail "no worst drop, total power or supply in the solution of $net_name"
    }

    # The solver's supply and power must be the ones given here
    if {abs($grid_supply - $nominal) > 1e-6} {
        fail "the solver took $grid_supply V on $net_name, not $nominal V"
    }
    if {abs(1e3 * $grid_power - $total_mw) > 0.01 * $total_mw} {
        fail [format "the solver drew %.2f mW on %s, the power report %.2f mW" [expr {1e3 * $grid_power}] $net_name $total_mw]
    }

    # Find the worst pin
    if {![file isfile $voltage_file]} {
        fail "no voltage file of $net_name"
    }
    set stream [open $voltage_file]
    set header [gets $stream]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "unknown header in $voltage_file: $header"
    }
    set rows 0
    set worst -1.0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line in $voltage_file: $line"
        }
        lassign $fields instance terminal layer x y volts
        set drop [expr {abs($nominal - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [list $instance $x $y]
        }
        incr rows
    }
    close $stream
    if {$rows == 0} {
        fail "no pins in $voltage_file"
    }
    lassign $worst_at instance x y
    puts $figure_file [format "ir %s worst_mv %.3f grid_worst_mv %.3f x %.3f y %.3f pins %d sources %d instance %s" \
        $net_name [expr {1e3 * $worst}] [expr {1e3 * $grid_worst}] $x $y $rows $points $instance]
    puts [format "power_ir: %s worst %.2f mV at a pin of %s (%.1f, %.1f um), %.2f mV in the grid" \
        $net_name [expr {1e3 * $worst}] $instance $x $y [expr {1e3 * $grid_worst}]]
}

# Record the session's time and memory
set memory 0
set stream [open /proc/self/status]
foreach line [split [read $stream] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> memory
}
close $stream
puts $figure_file [format "session seconds %.1f memory_mb %.0f" [expr {([clock milliseconds] - $started) / 1000.0}] \
    [expr {$memory / 1024.0}]]
puts $figure_file done
close $figure_file
