# Clock figures for the integration tables

# Stop the session with a message
proc fail {message} {
    puts "integration_tables: FAIL $message"
    puts stderr "integration_tables: FAIL $message"
    exit 1
}

# Settings of the session
foreach name {TABLES_LEVEL TABLES_CORNER TABLES_ODB TABLES_SPEF TABLES_SDC TABLES_OUT TABLES_CONSTRAINTS FLOW_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name in the environment"
    }
}
set level $::env(TABLES_LEVEL)
set corner $::env(TABLES_CORNER)
set block_libs [expr {[info exists ::env(TABLES_BLOCK_LIBS)] ? $::env(TABLES_BLOCK_LIBS) : {}}]
set partitions [expr {[info exists ::env(TABLES_PARTITIONS)] ? $::env(TABLES_PARTITIONS) : {}}]
set wanted_settings [expr {[info exists ::env(TABLES_SETTINGS)] ? $::env(TABLES_SETTINGS) : {}}]
puts "integration_tables: $level, $corner corner"

# Check every input before reading any
set hook [file join $::env(FLOW_HOOKS) messages.tcl]
foreach file [concat [file join flow $level setup.tcl] $::env(TABLES_ODB) $::env(TABLES_SPEF) $::env(TABLES_SDC) $block_libs $hook] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# Take the kit's files and the SRAM masters from the level's settings
source [file join flow $level setup.tcl]
foreach name $wanted_settings {
    if {![info exists $name]} {
        fail "flow/$level/setup.tcl sets no $name"
    }
}

# Read the corner's cells, the SRAM views and the partitions' views
# The SRAM views are typical only and serve every corner.
define_corners $corner
foreach lib [concat [corner_libs $corner] [lmap master $macro_masters {macro_lib $master}] $block_libs] {
    if {![file isfile $lib]} {
        fail "missing file $lib"
    }
    read_liberty -corner $corner $lib
}

# Read the routed database and its wires
if {[catch {read_db $::env(TABLES_ODB)} message]} {
    fail "database $::env(TABLES_ODB) not read: $message"
}
if {[catch {read_spef $::env(TABLES_SPEF)} message]} {
    fail "SPEF $::env(TABLES_SPEF) not read: $message"
}

# Read the main mode's constraints behind the built tree
source scripts/lib/read_constraints.tcl
read_constraints $::env(TABLES_SDC)
write_sdc -no_timestamp $::env(TABLES_CONSTRAINTS)

# Find the session's time unit in picoseconds
with_output_to_variable text {report_units}
if {![regexp -line {^\s*time\s+1(f|p|n)s\s*$} $text -> prefix]} {
    fail "unparsed time unit in: [string trim $text]"
}
set to_ps [dict get {f 0.001 p 1.0 n 1000.0} $prefix]

# Read the early and late arrival of a clock's rising edge at a pin
# The figure is midway between them, as sign-off counts port budgets, and
# counts from the clock's own rising edge.
proc rising_arrival {pin clock} {
    set name [get_full_name $clock]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $name at [get_full_name $pin]: [string trim $text]"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    return [expr {(($early + $late) / 2.0 - $edge) * $::to_ps}]
}

set out [open $::env(TABLES_OUT) w]
puts $out "level $level corner $corner"

# List the clocks with their periods and source ports
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $out [format "clock %s %.4f %s" [get_full_name $clock] [expr {[get_property $clock period] * $to_ps}] [join $sources]]
}

# Find the register clock pins of a clock's rising or falling edge
# Macros and clock dividers are no sinks of a tree and are left out. The
# timer does not mark the SRAMs as macros, so the database's masters tell.
proc sinks {clock edge} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            fail "register [get_full_name $cell] is not in the database"
        }
        if {[get_property $cell is_macro] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
            continue
        }
        lappend found $pin
    }
    return $found
}

# Measure each clock at its registers
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set times [lmap pin [sinks $clock rise] {rising_arrival $pin $clock}]
    if {[llength $times]} {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "registers %s %d %.3f %.3f %.3f" $name [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    } else {
        puts $out "registers $name 0"
    }
    puts $out "fall_registers $name [llength [sinks $clock fall]]"
}

# Measure each clock at the clock pins of the partitions
foreach master $partitions {
    set copies [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $copies]} {
        fail "$level holds no copy of $master"
    }
    foreach name [lsort [lmap copy $copies {get_full_name $copy}]] {
        set copy [get_cells $name]
        set found 0
        foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            with_output_to_variable text {report_arrival $pin}
            foreach clock [all_clocks] {
                if {[string first "([get_full_name $clock] ^) r " $text] < 0} {
                    continue
                }
                puts $out [format "partition_pin %s %s %s %.3f" [get_full_name $pin] $master [get_full_name $clock] \
                    [rising_arrival $pin $clock]]
                incr found
            }
        }
        if {!$found} {
            fail "no clock reaches $name"
        }
    }
}

# Write the settings that the tables quote
foreach name $wanted_settings {
    puts $out "setting $name [set $name]"
}
puts $out done
close $out
puts "integration_tables: $level $corner done"
