# Utilization over the placeable area

# Area of a box list {x1 y1 x2 y2 ...} in square microns, each box inside the core
proc box_area {boxes core} {
    lassign $core core_x1 core_y1 core_x2 core_y2
    set area 0.0
    foreach {x1 y1 x2 y2} $boxes {
        if {$x1 >= $x2 || $y1 >= $y2} {
            error "box {$x1 $y1 $x2 $y2} is empty or inverted"
        }
        if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
            error "box {$x1 $y1 $x2 $y2} reaches outside the core {$core}"
        }
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
}

# Core box in microns
proc core_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $unit}}]
}

# Own cell and SRAM area, and the area of hardened partitions, in square microns
# Taps and fillers are physical only and do not count. Spare cells and
# their ties, named spare_*, are summed apart.
proc design_areas {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set physical [concat $::tap_master $::filler_masters]
    set cells 0.0
    set spares 0.0
    set macros 0.0
    set partitions 0.0
    set found_partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $physical} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
        if {$name in $::hard_macros} {
            set partitions [expr {$partitions + $area}]
            lappend found_partitions $name
        } elseif {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    foreach name $::hard_macros {
        if {$name ni $found_partitions} {
            error "hardened partition $name has no instance"
        }
    }
    return [list $cells $macros $partitions $spares]
}

# Utilization of the level's own content over its placeable area, on the
# functional cells, and with the spares beside it
proc utilization {} {
    set core [core_box]
    lassign $core x1 y1 x2 y2
    lassign [design_areas] cells macros partitions spares
    set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set keep_out [box_area $::keep_out_boxes $core]
    set channel [box_area $::channel_boxes $core]
    set placeable [expr {$core_area - $partitions - $keep_out - $channel}]
    if {$placeable <= 0} {
        error "no placeable area is left in the core"
    }
    return [dict create core $core_area partitions $partitions keep_out $keep_out \
        channel $channel placeable $placeable cells $cells macros $macros spares $spares \
        utilization [expr {($cells + $macros) / $placeable}] \
        utilization_with_spares [expr {($cells + $spares + $macros) / $placeable}]]
}

# Print the figures as a table
proc report_utilization {figures} {
    puts "utilization of [[ord::get_db_block] getName] over the placeable area"
    foreach {key label} {core "core area" partitions "hardened partitions" keep_out "keep-outs" \
            channel "routing channels" placeable "placeable area" cells "standard cells" macros "SRAM macros" \
            spares "spare cells and ties"} {
        puts [format "  %-22s %10.1f um2" $label [dict get $figures $key]]
    }
    puts [format "  %-22s %10.2f %%" utilization [expr {100.0 * [dict get $figures utilization]}]]
    puts [format "  %-22s %10.2f %%" "with the spares" [expr {100.0 * [dict get $figures utilization_with_spares]}]]
}

# Run on a saved stage, when not sourced by the flow
if {[info exists ::env(UTILIZATION_STAGE)]} {
    source [file join $::env(FLOW_BUILD) design.tcl]
    source [file join flow $::env(FLOW_LEVEL) setup.tcl]
    if {[info exists ::env(UTILIZATION_SETTINGS)]} {
        source $::env(UTILIZATION_SETTINGS)
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set def [file join $::env(FLOW_BUILD) $::env(UTILIZATION_STAGE) $top.def]
    if {![file exists $def]} {
        puts "ERROR: no DEF at $def"
        exit 1
    }
    read_def $def
    if {[catch {report_utilization [utilization]} message]} {
        puts "ERROR: $message"
        exit 1
    }
}
