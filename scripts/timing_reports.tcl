# Hand-off timing of one mode and corner

# Stop the session with a message
proc fail {message} {
    puts "timing_reports: FAIL $message"
    puts stderr "timing_reports: FAIL $message"
    exit 1
}

# Settings of the session
foreach name {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_DB TIMING_SPEF TIMING_OUT TIMING_FIGURES FLOW_HOOKS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name in the environment"
    }
}
source [file join flow $::env(TIMING_LEVEL) setup.tcl]
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set db $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set out_dir $::env(TIMING_OUT)
set name ${level}_${mode}_$corner
puts "timing_reports: $level, $mode mode, $corner corner"

# Take the mode's constraints by their place in sdc_files, main mode first
set modes {func shift}
set position [lsearch -exact $modes $mode]
if {$position < 0} {
    fail "unknown mode $mode, not one of $modes"
}
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
set sdc [lindex $sdc_files $position]
if {$sdc eq ""} {
    fail "no constraints for mode $mode in flow/$level/setup.tcl"
}

# Collect the Liberty of the corner
# The SRAM views are typical only and serve every corner, and the constraints
# derate them. A hardened level has a view for each corner beside its abstract.
set libs [concat [corner_libs $corner] [lmap master $macro_masters {macro_lib $master}]]
set macro_views {}
foreach macro $hard_macros {
    set lef [lsearch -inline -glob $macro_lefs */$macro.lef]
    if {$lef eq ""} {
        fail "no abstract of $macro in macro_lefs"
    }
    lappend macro_views [file join [file dirname $lef] ${macro}_$corner.lib]
}
set libs [concat $libs $macro_views]

# Check every input before reading any
set hook [file join $::env(FLOW_HOOKS) messages.tcl]
foreach file [concat $tech_lef $cell_lefs $macro_lefs $libs $db $spef $sdc $hook] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty file $file"
    }
}

# Read the corner alone
# With several corners loaded, a generated clock's latency mixes them.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db $db

# Read the extracted wires ahead of the constraints
# The port budgets of the constraints start at the registers' mean clock
# arrival, which must be taken on the routed wires.
if {[catch {read_spef $spef} message]} {
    fail "SPEF $spef not read: $message"
}

# Check that the SPEF covers every net with a load
# A driver without a load has no net in the SPEF, so it is passed by.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
        lappend $section $driver
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line of the annotation report: $line"
    }
}
set loaded {}
foreach driver $unannotated {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                               || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]))} {
        lappend loaded $driver
    }
}
if {[llength $loaded] || [llength $partial]} {
    fail "SPEF $spef leaves [llength $loaded] loaded nets without parasitics and [llength $partial] in part, first [lindex [concat $loaded $partial] 0]"
}
puts "timing_reports: every loaded net has parasitics, [llength $unannotated] drivers without a load"

# Read the mode's constraints behind the built tree
# Scan enable keeps the case that the mode gives it.
source scripts/lib/read_constraints.tcl
read_constraints [list $sdc]
if {![llength [all_clocks]]} {
    fail "no clock in $sdc"
}

# Check the constraints
with_output_to_variable text {check_setup -verbose}
puts -nonewline $text
set stream [open [file join $out_dir ${name}_check.rpt] w]
puts $stream "Constraint check of $level, $mode mode, $corner corner ($sdc)"
puts $stream ""
if {[string trim $text] eq ""} {
    puts $stream "check_setup found nothing: every endpoint is constrained."
}
puts -nonewline $stream $text
close $stream

# Count the endpoints that the mode leaves untimed, and keep the other findings
set untimed 0
set findings {}
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set untimed $count
    } elseif {[regexp {^Warning: (.+)$} $line -> finding]} {
        lappend findings $finding
    } elseif {$line ne "" && ![regexp {^  \S} $line]} {
        fail "unparsed line of check_setup: $line"
    }
}

# Write the worst paths of each path group
set views [join [lmap file [concat [lmap master $macro_masters {macro_lib $master}] $macro_views] {file tail $file}] ", "]
foreach check {setup hold} delay {max min} {
    with_output_to_variable text {
        puts "Hand-off timing of $level: $check, $mode mode, $corner corner"
        puts ""
        puts "Database     $db"
        puts "Parasitics   $spef"
        puts "Constraints  $sdc, clocks propagated"
        puts "Liberty      kit cells at $corner, and $views"
        puts "Paths        the 5 worst of each path group"
        puts ""
        report_worst_slack -$delay -digits 1
        report_tns -$delay -digits 1
        puts ""
        report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    set stream [open [file join $out_dir ${name}_$check.rpt] w]
    puts -nonewline $stream $text
    close $stream

    # Take the figures from the timer
    if {![regexp -line "^worst slack $delay (\\S+)$" $text -> worst($check)] || ![string is double -strict $worst($check)]} {
        fail "no $check slack in $mode mode at $corner: [lindex [regexp -inline -line {^worst slack.*$} $text] 0]"
    }
    if {![regexp -line "^tns $delay (\\S+)$" $text -> total($check)] || ![string is double -strict $total($check)]} {
        fail "no $check total negative slack in $mode mode at $corner"
    }
    set failing($check) [sta::endpoint_violation_count $delay]
}

# Write the session's figures, one line each
set stream [open $::env(TIMING_FIGURES) w]
puts $stream "constraints $sdc"
foreach check {setup hold} {
    puts $stream [format "%s worst %s total %s failing %d" $check $worst($check) $total($check) $failing($check)]
}
puts $stream "untimed $untimed"
foreach finding $findings {
    puts $stream "finding $finding"
}
puts $stream done
close $stream
puts "timing_reports: $level $mode $corner setup $worst(setup) hold $worst(hold) untimed $untimed"
