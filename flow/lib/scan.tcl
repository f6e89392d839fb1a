# Scan insertion on the database

# Net of a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Pin of a scan flop by its role
proc scan_pin {inst role} {
    return [$inst findITerm [dict get $::scan_flop_pins $role]]
}

# Swap every plain flop for its scan twin
# The instance keeps its name and nets, so the netlist still pairs with the
# RTL register by register. Scan enable goes to the port, and scan input is
# left open until the chains are stitched after global placement.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $::scan_enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $plain]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [scan_pin $inst enable] connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
    return $count
}

# Scan flops of the design
proc scan_flops {} {
    set scan_masters [dict values $::scan_twins]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port that reaches a flop through buffers and clock gates
proc clock_root {inst} {
    set net [[scan_pin $inst clock] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set next NULL
        foreach pin $::clock_through_pins {
            set iterm [[$driver getInst] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    fail "no clock port reaches [$inst getName]"
}

# Flop that a synchronizer's first stage feeds
# The search runs through any logic, since a synchronous reset or an
# inversion can stand between the stages. Of the flops at the least depth,
# the nearest one not yet paired is taken.
proc sync_successor {inst flops paired} {
    lassign [unit_location [list $inst]] x y
    set seen {}
    set frontier [list [[scan_pin $inst output] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        set best NULL
        set best_distance {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set reader [$iterm getInst]
                if {![$iterm isInputSignal] || $reader eq $inst || $reader in $seen} {
                    continue
                }
                lappend seen $reader
                if {$reader in $flops} {
                    if {$reader in $paired} {
                        continue
                    }
                    lassign [unit_location [list $reader]] reader_x reader_y
                    set distance [expr {abs($reader_x - $x) + abs($reader_y - $y)}]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $reader
                        set best_distance $distance
                    }
                    continue
                }
                set master [$reader getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                foreach out [$reader getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        if {$best ne "NULL"} {
            return $best
        }
        set frontier $next
    }
    fail "synchronizer stage [$inst getName] feeds no flop"
}

# Clock gate that drives a flop's clock, or "" for a flop on the clock's
# trunk. The search runs up through buffers and inverters to the first
# clock gate.
proc clock_gate_of {inst} {
    set net [[scan_pin $inst clock] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[regexp $::clock_gate_pattern [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set next NULL
        foreach pin $::clock_through_pins {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Units in serpentine order, gathered by clock gate
# A scan hop between the branches of two clock gates has a long clock path
# that the two flops do not share, and the derates on it call for hold
# buffers on the hop. So each gate's flops follow one another, in the
# serpentine's order, and the gates follow the median place of their flops
# in it. The flops on the trunk make one group, in the serpentine's order.
proc gate_grouped {units} {
    set members [dict create]
    set places [dict create]
    set index 0
    foreach unit $units {
        set gate [clock_gate_of [lindex $unit 0]]
        dict lappend members $gate $unit
        dict lappend places $gate $index
        incr index
    }
    set keyed {}
    dict for {gate indices} $places {
        lappend keyed [list [lindex $indices [expr {[llength $indices] / 2}]] $gate]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[dict get $members [lindex $item 1]]
    }
    return $ordered
}

# Scan hops whose two flops lie under different clock gates
proc gate_crossings {units} {
    set crossings 0
    set previous {}
    foreach unit $units {
        set gate [clock_gate_of [lindex $unit 0]]
        if {$previous ne {} && [lindex $previous 0] ne $gate} {
            incr crossings
        }
        set previous [list $gate]
    }
    return $crossings
}

# Chain units: a synchronizer's first stage travels with its second stage,
# so that its output feeds that stage alone and no chain ends on it.
proc scan_units {flops} {
    set paired {}
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        foreach pattern $::scan_sync_first {
            if {[string match $pattern $name]} {
                set next [sync_successor $inst $flops $paired]
                lappend units [list $inst $next]
                lappend paired $inst $next
                break
            }
        }
    }
    foreach inst $flops {
        if {$inst ni $paired} {
            lappend units [list $inst]
        }
    }
    return $units
}

# Centre of a unit's first flop in database units
proc unit_location {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units in a serpentine of horizontal bands
# The bands divide the core, or a box given in database units.
proc serpentine {units bands {box {}}} {
    if {![llength $box]} {
        set core [[ord::get_db_block] getCoreArea]
        set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    lassign $box box_x0 box_y0 box_x1 box_y1
    set height [expr {max(1, ($box_y1 - $box_y0) / $bands)}]
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {max(0, min($bands - 1, ($y - $box_y0) / $height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Bounding box of a placement region in database units
proc region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        fail "scan chains name region $name, which the floorplan does not have"
    }
    set box {}
    foreach boundary [$region getBoundaries] {
        set corners [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        if {![llength $box]} {
            set box $corners
            continue
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
            [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
    return $box
}

# Region of a unit: the group of its first flop, or else the nearest region
proc unit_region {unit regions} {
    set group [[lindex $unit 0] getGroup]
    if {$group ne "NULL" && [$group getName] in $regions} {
        return [$group getName]
    }
    lassign [unit_location $unit] x y
    set best ""
    set best_distance {}
    foreach name $regions {
        lassign [region_box $name] x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Parts of a clock's chains: each is an ordered list of units and its
# chain count. A clock listed in scan_chain_regions gets one part for each
# region, in the order given, so that no chain crosses between regions.
proc scan_parts {clock members chains} {
    set units [scan_units $members]
    if {![info exists ::scan_chain_regions] || ![dict exists $::scan_chain_regions $clock]} {
        return [list [list [gate_grouped [serpentine $units $chains]] $chains]]
    }
    set counts [dict get $::scan_chain_regions $clock]
    set regions [dict keys $counts]
    if {[tcl::mathop::+ {*}[dict values $counts]] != $chains} {
        fail "scan_chain_regions gives clock $clock [tcl::mathop::+ {*}[dict values $counts]] chains, not $chains"
    }
    set by_region [dict create]
    foreach unit $units {
        dict lappend by_region [unit_region $unit $regions] $unit
    }
    set parts {}
    dict for {region count} $counts {
        if {![dict exists $by_region $region]} {
            fail "no scan flop on clock $clock in region $region"
        }
        lappend parts [list [gate_grouped [serpentine [dict get $by_region $region] $count [region_box $region]]] $count]
    }
    return $parts
}

# Drive a scan output port from a net through a buffer of its own
proc drive_scan_output {port net index} {
    set block [ord::get_db_block]
    set port_net [port_net $port]
    set old [net_driver $port_net]
    if {$old ne "NULL"} {
        set old_inst [$old getInst]
        $old disconnect
        remove_dangling $old_inst
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] scan_out_buffer_$index]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $port_net
        }
    }
}

# Remove an instance whose outputs drive nothing, and what fed only it
proc remove_dangling {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            remove_dangling [$driver getInst]
        }
    }
}

# Output net of a flop, made if nothing reads the flop yet
proc flop_output_net {inst} {
    set iterm [scan_pin $inst output]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains by location
# Each clock gets its chains from the index given in scan_chain_clocks, and
# its flops are cut into chains of nearly equal length along a serpentine,
# so each chain stays in one part of the block.
proc scan_stitch {} {
    set by_clock {}
    foreach inst [scan_flops] {
        dict lappend by_clock [clock_root $inst] $inst
    }
    set report {}
    set first 0
    foreach {clock chains} $::scan_chain_clocks {
        if {![dict exists $by_clock $clock]} {
            fail "no scan flop on clock $clock"
        }
        foreach part [scan_parts $clock [dict get $by_clock $clock] $chains] {
            lassign $part units part_chains
            puts [format "scan: %d flops of %s with %d hops between clock gates" [llength [concat {*}$units]] $clock [gate_crossings $units]]
            set total 0
            foreach unit $units {
                incr total [llength $unit]
            }
            set chain 0
            set length 0
            set placed 0
            set previous [port_net "$::scan_in_port\[$first\]"]
            foreach unit $units {
                set boundary [expr {round(double($chain + 1) * $total / $part_chains)}]
                if {$length > 0 && $chain < $part_chains - 1 && $placed >= $boundary} {
                    set index [expr {$first + $chain}]
                    drive_scan_output "$::scan_out_port\[$index\]" $previous $index
                    lappend report [list $index $clock $length]
                    incr chain
                    set length 0
                    set previous [port_net "$::scan_in_port\[[expr {$first + $chain}]\]"]
                }
                foreach inst $unit {
                    [scan_pin $inst input] connect $previous
                    set previous [flop_output_net $inst]
                    incr length
                    incr placed
                }
            }
            set index [expr {$first + $chain}]
            drive_scan_output "$::scan_out_port\[$index\]" $previous $index
            lappend report [list $index $clock $length]
            if {$chain + 1 != $part_chains} {
                fail "clock $clock filled [expr {$chain + 1}] chains of a part, not $part_chains"
            }
            set first [expr {$first + $part_chains}]
        }
        dict unset by_clock $clock
    }
    if {[dict size $by_clock]} {
        fail "scan flops on clocks without chains: [dict keys $by_clock]"
    }
    foreach entry $report {
        lassign $entry index clock length
        puts [format "scan: chain %2d on %s, %d flops" $index $clock $length]
        if {$length > $::scan_chain_limit} {
            fail "chain $index has $length flops, over the limit of $::scan_chain_limit"
        }
    }
    return $report
}
