# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set targets [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "flow/$level/targets.tcl"}]
set faults 0

# Stop on a fault of the check itself
proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Note a miss and go on
proc miss {message} {
    puts "MISS: $message"
    incr ::faults
}

# Load the settings, the targets and the saved stage
foreach file [list [file join $build_dir design.tcl] [file join flow $level setup.tcl] $targets] {
    if {![file exists $file]} {
        fail "no file $file"
    }
    source $file
}
source flow/lib/scan.tcl
source scripts/utilization.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set def [file join $build_dir $stage $top.def]
if {![file exists $def]} {
    fail "no DEF at $def"
}
read_def $def
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $top at $stage against $targets"

# Utilization
set figures [utilization]
set value [dict get $figures utilization]
if {![info exists utilization_band($stage)]} {
    fail "$targets gives no utilization band for $stage"
}
lassign $utilization_band($stage) low high
puts [format "check: utilization %.2f %% (band %.1f to %.1f %%)" [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
puts [format "check: utilization with the spares %.2f %%" [expr {100 * [dict get $figures utilization_with_spares]}]]
if {$value < $low || $value > $high} {
    miss [format "utilization %.2f %% lies outside %.1f to %.1f %%" [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Keep-outs hold no cells
foreach {x1 y1 x2 y2} $target_keep_outs {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 * $unit && [$box xMax] > $x1 * $unit && [$box yMin] < $y2 * $unit && [$box yMax] > $y1 * $unit} {
            miss "[$inst getName] lies in the keep-out {$x1 $y1 $x2 $y2}"
        }
    }
}
puts "check: [expr {[llength $target_keep_outs] / 4}] keep-outs"

# Edge of a port's pin
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return bottom }
            if {[$box yMax] >= [$die yMax]} { return top }
            if {[$box xMin] <= [$die xMin]} { return left }
            if {[$box xMax] >= [$die xMax]} { return right }
        }
    }
    return none
}

# Centre of a port's pin along x, in microns
proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}]
}

# Pin sides
set matched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $target_pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            dict set matched $pattern 1
            break
        }
    }
    if {$wanted eq ""} {
        miss "port $name has no target side"
    } elseif {[pin_side $bterm] ne $wanted} {
        miss "port $name is on the [pin_side $bterm] edge, not $wanted"
    }
}
foreach {pattern side} $target_pin_sides {
    if {![dict exists $matched $pattern]} {
        miss "target side of $pattern matches no port"
    }
}
puts "check: pin sides of [llength [$block getBTerms]] ports"

# Pin order along the edge, west to east
set previous_east -1e9
set previous_pattern ""
foreach pattern $target_pin_order {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend xs [pin_x $bterm]
        }
    }
    if {![llength $xs]} {
        miss "pin order names $pattern, which matches no port"
        continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$west < $previous_east} {
        miss "pins of $pattern begin at $west um, west of the end of $previous_pattern ($previous_east um)"
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
    set previous_pattern $pattern
}
puts "check: pin order $target_pin_order"

# Macros of a master, west to east
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Macro rows on an edge, with their orientations
foreach {master row} $target_macro_rows {
    lassign $row edge orientations
    set macros [macros_of $master]
    set found [lmap inst $macros {$inst getOrient}]
    if {$found ne $orientations} {
        miss "$master stand as {$found}, not {$orientations}"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set gap [switch $edge {
            top {expr {([$core yMax] - [$box yMax]) / $unit}}
            bottom {expr {([$box yMin] - [$core yMin]) / $unit}}
            left {expr {([$box xMin] - [$core xMin]) / $unit}}
            right {expr {([$core xMax] - [$box xMax]) / $unit}}
        }]
        if {$gap > 0.27} {
            miss "[$inst getName] stands $gap um off the $edge edge"
        }
    }
    puts "check: [llength $macros] $master on the $edge edge as {$found}"
}
foreach {master limit} $target_macro_near_edge {
    lassign $limit edge distance
    foreach inst [macros_of $master] {
        set box [$inst getBBox]
        set gap [switch $edge {
            top {expr {([$core yMax] - [$box yMax]) / $unit}}
            bottom {expr {([$box yMin] - [$core yMin]) / $unit}}
            left {expr {([$box xMin] - [$core xMin]) / $unit}}
            right {expr {([$core xMax] - [$box xMax]) / $unit}}
        }]
        if {$gap > $distance} {
            miss "[$inst getName] stands $gap um from the $edge edge, over $distance um"
        }
        puts "check: [$inst getName] $gap um from the $edge edge"
    }
}

# Loads of a net and of the repeaters that it drives
# Timing repair also buffers with clock inverters (CKINVDC), and hold repair
# with delay cells (HB), so those count as repeaters along a chain too. On
# a routed level each of the top's own chains ends in an AND gate with scan
# enable, which the trace passes as well.
set repeater_pattern "$repeater_pattern|^CKINV|^HB"
proc is_repeater {inst} {
    return [expr {[regexp $::repeater_pattern [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}]
}
proc loads_through_buffers {net} {
    set loads {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads $bterm
            }
        }
        set frontier $next
    }
    return $loads
}

# Port that drives a net through repeaters, or none
proc driving_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp $::repeater_pattern [[[$driver getInst] getMaster] getName]]} {
            return none
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return none
}

# Orientation of named instances
foreach {name orientation} $target_instance_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "no instance $name"
    } elseif {[$inst getOrient] ne $orientation} {
        miss "$name stands [$inst getOrient], not $orientation"
    }
}

# Trace the chains from the scan inputs
set scan_masters [dict values $scan_twins]
set scan_input_pin [dict get $scan_flop_pins input]
set own_chains 0
foreach {clock count} $scan_chain_clocks {
    incr own_chains $count
}
set in_chain {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp "^$scan_in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
        continue
    }

    # Chains past the level's own run through its hardened partitions
    if {$index >= $own_chains} {
        set reached 0
        foreach load [loads_through_buffers [$bterm getNet]] {
            if {![string match *dbBTerm* $load] && [[[$load getInst] getMaster] getName] in $hard_macros} {
                set reached 1
            }
        }
        if {!$reached} {
            miss "scan input $index reaches no hardened partition"
        }
        continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 10000} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match "$scan_out_port\\\[*" [$load getName]]} {
                    set end [$load getName]
                }
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] getName] in $scan_masters && [[$load getMTerm] getName] eq $scan_input_pin} {
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $in_chain $next]} {
            miss "chain $index runs into [$next getName] a second time"
            break
        }
        dict set in_chain $next $index
        dict set clocks [clock_root $next] 1
        set last $next
        incr length
        set net [[scan_pin $next output] getNet]
    }
    if {$end ne "$scan_out_port\[$index\]"} {
        miss "chain $index does not end at $scan_out_port\[$index\] (ends at '$end')"
    }
    if {$length > $target_chain_limit} {
        miss "chain $index holds $length flops, over $target_chain_limit"
    }
    if {[dict size $clocks] != 1} {
        miss "chain $index mixes clocks [dict keys $clocks]"
    }
    foreach pattern $target_sync_first {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            miss "chain $index ends on the synchronizer stage [$last getName]"
        }
    }
    puts "check: chain $index, $length flops on [dict keys $clocks]"
}
if {$chains != $target_chains} {
    miss "$chains scan inputs, not $target_chains chains"
}
# Every scan flop in a chain on scan_en, the spares in none, with their
# scan enable tied low in their group
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        miss "[$inst getName] is a plain flop ($master) with no scan"
    } elseif {$master in $scan_masters && [regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
        incr spare_flops
        if {[dict exists $in_chain $inst]} {
            miss "spare flop [$inst getName] is in chain [dict get $in_chain $inst]"
        }
        set enable [[scan_pin $inst enable] getNet]
        if {$enable eq "NULL" || ![regexp "^spare_g${group}_tielo\[0-9\]+_net\$" [$enable getName]]} {
            miss "spare flop [$inst getName] has scan enable off its group's ties"
        }
    } elseif {$master in $scan_masters} {
        incr flops
        if {![dict exists $in_chain $inst]} {
            miss "[$inst getName] is in no chain"
        }
        set enable [[scan_pin $inst enable] getNet]
        if {$enable eq "NULL" || [driving_port $enable] ne $scan_enable_port} {
            miss "[$inst getName] has scan enable off the $scan_enable_port port"
        }
    }
}
puts "check: $flops scan flops in $chains chains, $spare_flops spare flops in none"

# Routing layers
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} {
    fail "no limits file $limits_file"
}
set limits [read [open $limits_file]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
    fail "$limits_file gives no routing top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers $pin_layer_horizontal $pin_layer_vertical] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        miss "the flow routes signals on $layer, above $top_layer"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "port [$bterm getName] has a pin on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}
# Walk each routed net's wire, whose paths and vias give its layers
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $layer_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            miss "net [$net getName] is routed on [[$decoder getLayer] getName], above $top_layer"
            break
        }
    }
}
puts "check: signals stay on $top_layer and below"

# SLVT share
set counts {}
set cells 0
foreach inst [$block getInsts] {
    if {[regexp $flavour_pattern [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getName] ne $tap_master && [[$inst getMaster] getName] ni $filler_masters
            && ![string match spare_g* [$inst getName]]} {
        dict incr counts $flavour
        incr cells
    }
}
set share [expr {$cells && [dict exists $counts SL] ? double([dict get $counts SL]) / $cells : 0.0}]
puts [format "check: SLVT %.2f %% of %d cells" [expr {100 * $share}] $cells]
if {$share > $target_slvt_share} {
    miss [format "SLVT share %.2f %% exceeds %.0f %%" [expr {100 * $share}] [expr {100 * $target_slvt_share}]]
}

if {$faults} {
    puts "check: $faults misses"
    exit 1
}
puts "check: floorplan and scan targets met"
