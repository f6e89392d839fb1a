# Routing stage

source flow/lib/flow.tcl

# Time behind the tree, with port budgets that follow it
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
hook route_begin
set report_dir [file join $build_dir route]
file mkdir $report_dir
source [file join $level_dir route.tcl]

# Gate the scan outputs with scan enable
# The RTL ties scan_out low, and the testbench holds the netlist to that in
# function mode, so the buffer that ends each chain becomes an AND gate
# with scan_en. Shift is unchanged, since scan_en is then high.
if {[info exists scan_out_gate]} {
    lassign $scan_out_gate gate_master chain_pin enable_pin output_pin
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable_port]
    set gates 0
    foreach bterm [$block getBTerms] {
        if {![string match "$scan_out_port\\\[*" [$bterm getName]]} {
            continue
        }
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "NULL" || ![string match scan_out_buffer_* [[$driver getInst] getName]]} {
            fail "[$bterm getName] is not driven by a scan output buffer"
        }
        set buffer [$driver getInst]
        set chain_net NULL
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                set chain_net [$pin getNet]
            }
        }
        lassign [$buffer getLocation] x y
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] scan_out_gate_$gates]
        odb::dbInst_destroy $buffer
        [$gate findITerm $chain_pin] connect $chain_net
        [$gate findITerm $enable_pin] connect $enable_net
        [$gate findITerm $output_pin] connect [$bterm getNet]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gates
    }
    puts "flow: $gates scan outputs gated with $scan_enable_port"

    # Leave the setup of the path from scan_en to the scan outputs to the shift mode
    # The functional constraints hold scan_en at 0, and the flow frees it only
    # for hold repair, so that path exists in shift alone, under its 2 ns budgets.
    set_false_path -setup -from [get_ports $scan_enable_port] -to [get_ports $scan_out_port*]
}

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic. The
# clock port already drives the root buffer of the tree alone.
buffer_ports -inputs -outputs
buffer_port_logic
level_step before_legalize
detailed_placement
check_placement -verbose

# Route globally
# The first route may overflow, since repair follows. The route after repair
# may leave at most the level's overflow_edges_allowed gcell edges over
# capacity (check_overflow), and is routed again once if it leaves more.
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_to global_route_timing.rpt {
    puts "global route, before repair"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin [expr {[info exists route_hold_missed_only] && $route_hold_missed_only}]
buffer_port_logic
level_step before_legalize
detailed_placement
check_placement -verbose
file delete -force [file join $report_dir congestion_repaired.rpt]
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]

# Route again from scratch where the incremental route left overflow
check_overflow [file join $report_dir congestion_repaired.rpt]

estimate_parasitics -global_routing
report_to global_route_repaired.rpt {
    puts "global route, after repair"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# Route in detail
source flow/lib/detail_route.tcl
set violations [route_in_detail [file join $report_dir drc.rpt]]
puts "flow: $violations router violations left"

# Check antennas on the detailed routes
report_to antenna.rpt {check_antennas -verbose}

# Count the fillers of every flavour as physical cells
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
}

# Fill the rows
filler_placement $route_fill_masters
check_placement -verbose
check_macros
check_supplies

# Report and save
report_to cells.rpt {report_cell_counts}
set utilization_figures [utilization]
report_to utilization.rpt {report_utilization $::utilization_figures}
hook route_end
save_stage route
