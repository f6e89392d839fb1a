# Flat timing of the cluster

set started [clock milliseconds]

# Stop the session with a message
proc fail {message} {
    puts "flat_timing: FAIL $message"
    puts stderr "flat_timing: FAIL $message"
    exit 1
}

# Settings of the session
foreach name {FLAT_TOP FLAT_PARTITION FLAT_INSTANCES FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_UNCERTAINTY FLAT_UNANNOTATED_LIMIT FLAT_OUT FLOW_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name in the environment"
    }
}
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set instances $::env(FLAT_INSTANCES)
set kit_corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set partition_reports [expr {[info exists ::env(FLAT_PARTITION_REPORTS)] ? $::env(FLAT_PARTITION_REPORTS) : {}}]
file mkdir $out_dir

# The flow names its corners after the kit's
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $kit_corner]} {
    fail "unknown corner $kit_corner"
}
set corner [dict get $corner_names $kit_corner]
puts "flat_timing: $top with $instances of $partition, $mode mode, $kit_corner corner"

# Check every input before reading any
foreach file [concat $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) \
                  $::env(FLAT_PARTITION_SPEF) $partition_reports] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# SRAM masters of both levels, from their settings
source [file join flow $partition setup.tcl]
set sram_masters $macro_masters
source [file join flow $top setup.tcl]
set sram_masters [lsort -unique [concat $sram_masters [lsearch -all -inline -not -exact $macro_masters $partition]]]

# Read the corner's cells and the SRAM views
# The SRAM views are typical only and serve every corner. The partition is
# read as its netlist, so its own timing views stay unread.
define_corners $corner
foreach lib [concat [corner_libs $kit_corner] [lmap master $sram_masters {macro_lib $master}]] {
    if {![file isfile $lib]} {
        fail "missing file $lib"
    }
    read_liberty -corner $corner $lib
}

# Link the top over the partition's netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
with_output_to_variable text {set linked [link_design -no_black_boxes $top]}
puts -nonewline $text
if {!$linked} {
    fail "instances of $top are not linked: [string trim $text]"
}

# Check the partition's copies
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {$copies ne [lsort $instances]} {
    fail "$top holds copies {$copies} of $partition, not {$instances}"
}
set leaf_count {}
foreach instance $instances {
    set count [llength [get_cells -quiet $instance/*]]
    if {$count == 0} {
        fail "$instance has no cells"
    }
    dict set leaf_count $instance $count
}
if {[llength [lsort -unique [dict values $leaf_count]]] != 1} {
    fail "the copies of $partition differ in cells: $leaf_count"
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, [lindex [dict values $leaf_count] 0] in each of [llength $instances] partitions"

# Read the top's wires and each copy's
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "SPEF $::env(FLAT_TOP_SPEF) not read: $message"
}
foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_PARTITION_SPEF)} message]} {
        fail "SPEF $::env(FLAT_PARTITION_SPEF) not read for $instance: $message"
    }
}

# Read the mode's constraints behind the built tree
source scripts/lib/read_constraints.tcl
read_constraints $::env(FLAT_SDC)

# Apply the specification's clock uncertainties
# Each entry is a clock pattern with its hold and setup uncertainty in ps, and
# the first entry that matches a clock binds, as in sign-off.
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    set found 0
    foreach {pattern hold setup} $::env(FLAT_UNCERTAINTY) {
        if {[string match $pattern $clock]} {
            set_clock_uncertainty -hold $hold [get_clocks $clock]
            set_clock_uncertainty -setup $setup [get_clocks $clock]
            puts "flat_timing: $clock uncertainty $hold ps hold, $setup ps setup"
            set found 1
            break
        }
    }
    if {!$found} {
        fail "clock $clock has no uncertainty in the limits"
    }
}

# Apply sign-off's on-chip variation
# Cells and wires get 5% each way, and the SRAMs, whose views are typical
# only, 10%. The top's constraints derate only the top's own SRAMs, so the
# partition's are set here too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach master $sram_masters {
    set cells [get_lib_cells -quiet */$master]
    if {![llength $cells]} {
        fail "no Liberty cell $master to derate"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# Count the nets that drive loads without parasitics
# A driver whose net has no load carries no SPEF net, so it is not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        lappend $section $name
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in the annotation report: $line"
    }
}
set loaded {}
set dangling 0
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "flat_timing: [llength $loaded] loaded nets without parasitics, [llength $partial] partly annotated, $dangling without loads"
foreach name [lrange [concat $loaded $partial] 0 19] {
    puts "flat_timing: no parasitics on the net of $name"
}
if {[llength $loaded] + [llength $partial] > $limit} {
    fail "[llength $loaded] loaded nets without parasitics and [llength $partial] partly annotated, against at most $limit"
}

# Slack of every endpoint, for the design and for each copy
proc add_slack {scope check slack} {
    global figures
    dict incr figures $scope,$check,endpoints
    if {![dict exists $figures $scope,$check,worst] || $slack < [dict get $figures $scope,$check,worst]} {
        dict set figures $scope,$check,worst $slack
    }
    if {$slack < 0} {
        dict incr figures $scope,$check,failing
        dict set figures $scope,$check,total [expr {[dict get $figures $scope,$check,total] + $slack}]
    }
}
set figures {}
foreach scope [concat all $instances] {
    foreach check {setup hold} {
        dict set figures $scope,$check,endpoints 0
        dict set figures $scope,$check,failing 0
        dict set figures $scope,$check,total 0.0
    }
}
set endpoint_slack {}
set inside {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]

    # Skip input ports and cell outputs that end no path of their own
    # A cell output without load, such as a full adder's CON, counts as an
    # endpoint, but its slack is that of the paths through it.
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "input" : $direction eq "output"} {
        continue
    }
    set scope ""
    if {[regexp {^([^/]+)/} $name -> head] && $head in $instances} {
        set scope $head
        dict lappend inside $scope $pin
    }
    foreach check {setup hold} property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        add_slack all $check $slack
        if {$scope ne ""} {
            add_slack $scope $check $slack
            dict set endpoint_slack $check,$name $slack
        }
    }
}

foreach instance $instances {
    if {![dict exists $inside $instance]} {
        fail "no endpoint inside $instance"
    }
}

# Check the endpoint figures against the timer's own
foreach check {setup hold} delay {max min} {
    if {[dict get $figures all,$check,endpoints] == 0} {
        fail "no constrained $check endpoint"
    }
    with_output_to_variable text {report_worst_slack -$delay -digits 3}
    if {![regexp "^worst slack $delay (\\S+)\\s*$" $text -> worst] || ![string is double -strict $worst]} {
        fail "unparsed line of report_worst_slack: [string trim $text]"
    }
    if {abs($worst - [dict get $figures all,$check,worst]) > 0.01} {
        fail "$check worst slack $worst of the timer against [dict get $figures all,$check,worst] over the endpoints"
    }
    with_output_to_variable text {report_tns -$delay -digits 3}
    if {![regexp "^tns $delay (\\S+)\\s*$" $text -> total] || ![string is double -strict $total]} {
        fail "unparsed line of report_tns: [string trim $text]"
    }
    if {abs($total - [dict get $figures all,$check,total]) > 0.1} {
        fail "$check total negative slack $total of the timer against [dict get $figures all,$check,total] over the endpoints"
    }
    set violations [sta::endpoint_violation_count $delay]
    if {$violations != [dict get $figures all,$check,failing]} {
        fail "$check failing endpoints $violations of the timer against [dict get $figures all,$check,failing] over the endpoints"
    }
}

# Write the figures, one line each
set figure_file [open [file join $out_dir figures.txt] w]
foreach scope [concat all $instances] {
    foreach check {setup hold} {
        puts $figure_file [format "%s %s worst %.1f total %.1f failing %d endpoints %d" $check $scope \
            [dict get $figures $scope,$check,worst] [dict get $figures $scope,$check,total] \
            [dict get $figures $scope,$check,failing] [dict get $figures $scope,$check,endpoints]]
    }
}
puts $figure_file "annotation loaded [llength $loaded] partial [llength $partial] dangling $dangling"

# Worst paths of the design
set summary [open [file join $out_dir summary.txt] w]
puts $summary "$mode mode, $kit_corner corner"
foreach check {setup hold} delay {max min} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 2] {
        puts $summary [format "  %-5s %8.1f  %s -> %s" $check [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    set stream [open [file join $out_dir $check.rpt] w]
    puts -nonewline $stream $text
    close $stream
}

# Worst paths that end in a partition, enter it or leave it
puts $summary "  paths of the partitions (worst of the four copies)"
foreach check {setup hold} delay {max min} {
    foreach kind {ending entering leaving} {
        set worst {}
        foreach instance $instances {
            switch $kind {
                ending {set options [list -to [dict get $inside $instance]]}
                entering {set options [list -through [get_pins $instance/* -filter "direction == input"]]}
                leaving {set options [list -through [get_pins $instance/* -filter "direction == output"]]}
            }
            set path_ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $path_ends] && ($worst eq "" || [get_property [lindex $path_ends 0] slack] < [get_property $worst slack])} {
                set worst [lindex $path_ends 0]
            }
        }
        if {$worst eq ""} {
            puts $summary [format "  %-5s %-8s %8s" $check $kind none]
            continue
        }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $summary [format "  %-5s %-8s %8.1f  %s -> %s" $check $kind [get_property $worst slack] $start $end]
        puts $figure_file [format "path %s %s %.1f %s %s" $check $kind [get_property $worst slack] $start $end]
    }
}

# Read a timing report of the partition alone
# Each path gives its check, corner, endpoint pin and slack. The report's
# worst and total lines give its figures over all corners.
proc read_partition_report {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set paths {}
    set totals {}
    set corner ""
    set check ""
    set pin ""
    set end ""
    foreach line $lines {
        if {[regexp {^setup, (\w+) corner$} $line -> corner] || [regexp {^setup and hold, (\w+) corner$} $line -> corner]} {
            continue
        } elseif {$line eq "hold"} {
            set corner ""
        } elseif {[regexp {^(worst slack|tns) (max|min) (-?[0-9.]+)$} $line -> what delay value]} {
            lappend totals [list [expr {$delay eq "max" ? "setup" : "hold"}] $what $value]
        } elseif {[regexp {^Path Type: (max|min)$} $line -> delay]} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
        } elseif {[regexp {^Corner: (\w+)$} $line -> corner]} {
            continue
        } elseif {[regexp {^(max_delay/setup|min_delay/hold) group .+$} $line -> kind]} {
            set check [expr {$kind eq "max_delay/setup" ? "setup" : "hold"}]
        } elseif {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} {
            lappend paths [list $check $corner $end $slack]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$end eq "" || $check eq "" || $corner eq ""} {
                fail "path without endpoint, check or corner in $file"
            }
            lappend paths [list $check $corner $end $slack]
        } elseif {[regexp {^[ 0-9.-]+ [\^v] (\S+) \(\S+\)$} $line -> point]} {
            set pin $point
        } elseif {[regexp {^\s+-?[0-9.]+\s+data arrival time$} $line]} {
            if {$end eq ""} {
                set end $pin
            }
        } elseif {[regexp {^Startpoint: \S+( \(.*\))?$} $line]} {
            set pin ""
            set end ""
        } elseif {[regexp {^(Endpoint|Path Group): \S.*$} $line]
                  || [regexp {^\s+\([a-z -]+( clocked by \S+)?\)$} $line]
                  || [regexp {^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$} $line]
                  || [regexp {^\s+Required Actual$} $line]
                  || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
                  || [regexp {^[ 0-9.-]+ ((clock \S+ \((rise|fall) edge\))|(clock network delay \((propagated|ideal)\))|clock source latency|clock uncertainty|clock reconvergence pessimism|(library|clock gating) (setup|hold) time|max_delay|min_delay|data required time|(input|output) external delay|[\^v] (input|output) external delay)$} $line]
                  || [regexp {^-*$} $line]} {
            continue
        } else {
            fail "unparsed line in $file: $line"
        }
    }
    if {![llength $paths]} {
        fail "no paths in $file"
    }
    return [list $paths $totals]
}

# Compare the partition alone with its copies, at this corner
if {[llength $partition_reports]} {
    puts $summary "  $partition alone against its copies at the $corner corner (slack in ps)"
    puts $summary [format "  %-5s %-46s %8s %s" check endpoint alone [join [lmap instance $instances {format %9s $instance}] ""]]
    set alone_worst {}
    foreach file $partition_reports {
        lassign [read_partition_report $file] paths totals
        foreach total $totals {
            lassign $total check what value
            if {$what eq "worst slack"} {
                puts $figure_file "alone $check all $value"
            }
        }
        foreach path $paths {
            lassign $path check path_corner pin slack
            if {$path_corner ne $corner} {
                continue
            }
            if {![dict exists $alone_worst $check] || $slack < [dict get $alone_worst $check]} {
                dict set alone_worst $check $slack
            }
            set row [format "  %-5s %-46s %8.1f" $check $pin $slack]
            set flat_values {}
            foreach instance $instances {
                if {[dict exists $endpoint_slack $check,$instance/$pin]} {
                    set value [format %.1f [dict get $endpoint_slack $check,$instance/$pin]]
                } else {
                    set value untimed
                }
                append row [format %9s $value]
                lappend flat_values $value
            }
            puts $summary $row
            puts $figure_file "compare $check $corner $pin $slack [join $flat_values { }]"
        }
    }
    foreach check {setup hold} {
        if {[dict exists $alone_worst $check]} {
            puts $figure_file "alone $check $corner [dict get $alone_worst $check]"
        }
    }
}
close $summary

# Record the session's time and memory
set memory 0
set stream [open /proc/self/status]
foreach line [split [read $stream] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> memory
}
close $stream
puts $figure_file [format "session seconds %.1f memory_mb %.0f" [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$memory / 1024.0}]]
puts $figure_file done
close $figure_file
puts "flat_timing: $mode $kit_corner setup [format %.1f [dict get $figures all,setup,worst]] hold [format %.1f [dict get $figures all,hold,worst]]"
