# Timing of the registers and nets that a metal change touches

source flow/lib/flow.tcl

# Load a routed top with its extracted wires at the slow and fast corners
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet scan_out_gate_*]]} {
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir final $top.spef]
}

# Read the changed register inputs from the patch report
set sinks {}
set stream [open $::env(METAL_REPORT)]
set inside 0
foreach line [split [read $stream] \n] {
    if {[regexp {^changed sinks} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^  (\S+) (\S+):} $line -> cell pin]} {
        lappend sinks $cell/$pin
    } elseif {$inside} {
        break
    }
}
close $stream
if {![llength $sinks]} {
    fail "no changed sink in $::env(METAL_REPORT)"
}

# Report the worst slack into each changed input
proc slack_of {pin check corner} {
    set paths [find_timing_paths -to $pin -path_delay $check -corner $corner]
    if {![llength $paths]} {
        return untimed
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set out [open $::env(METAL_TIMING_OUT) w]
puts $out "pin setup_slow hold_slow hold_fast"
foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "no pin $name"
    }
    puts $out "$name [slack_of $pin max slow] [slack_of $pin min slow] [slack_of $pin min fast]"
}

# Report the new nets' slew and load at the slow corner
foreach net [get_nets -quiet metal_eco_*] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $out "net [get_full_name $net] driver [get_full_name $driver] loads [llength [get_pins -quiet -of_objects $net -filter {direction == input}]] slew_slow [format %.1f $worst]"
}
puts $out "worst setup slow [format %.1f [worst_slack -max -corner slow]]"
puts $out "worst hold slow [format %.1f [worst_slack -min -corner slow]]"
puts $out "worst hold fast [format %.1f [worst_slack -min -corner fast]]"
close $out
puts "metal: timing of [llength $sinks] changed inputs in $::env(METAL_TIMING_OUT)"
