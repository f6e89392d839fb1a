# Constraint reading for the timing scripts

# Read constraint files behind the built tree
# A name that matches nothing stops the session: the tool layer's message
# hook gives the messages that mark one. The calling script's own fail proc
# ends the session.
proc read_constraints {files} {
    set hook [file join $::env(FLOW_HOOKS) messages.tcl]
    if {![file isfile $hook]} {
        fail "no message hook $hook"
    }
    uplevel #0 [list source $hook]
    if {![info exists ::sdc_fault_patterns]} {
        fail "no message patterns to judge the constraints by"
    }
    set ::clock_tree_built 1
    foreach sdc $files {
        if {[catch {with_output_to_variable text {read_sdc $sdc}} message]} {
            fail "constraints $sdc not read: $message"
        }
        puts -nonewline $text
        foreach line [split $text \n] {
            foreach pattern $::sdc_fault_patterns {
                if {[regexp -- $pattern $line]} {
                    fail "constraint matches nothing in $sdc: $line"
                }
            }
        }
    }
    set_propagated_clock [all_clocks]
}
