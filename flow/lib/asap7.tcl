# ASAP7 platform files

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Technology and cells
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set flavours {R L SL}
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
set wire_rc_tcl [file join $platform_dir setRC.tcl]

# Resistance of M8 and M9 in ohm/um, from the extraction rules. The
# platform's RC setup leaves them at zero, which stops power grid analysis.
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

set tracks_tcl [file join $platform_dir openRoad make_tracks.tcl]
set site asap7sc7p5t

# Liberty of each corner, RVT first since the first file sets the units
proc corner_libs {corner {flavours {R L SL}}} {
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
        }
        lappend files [file join $::lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}

# SRAM views, which are typical only and serve every corner
proc macro_lef {master} {
    return [file join $::lef_dir $master.lef]
}
proc macro_lib {master} {
    return [file join $::lib_dir $master.lib]
}

# Cells that synthesis and repair may not use. DFFHQx4 has no scan twin,
# and the platform bars the smallest drive strengths and the scan cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*}

# Physical cells
set tap_master TAPCELL_ASAP7_75t_R
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_pattern {^TIE(HI|LO)x}
set hold_buffer BUFx2_ASAP7_75t_R

# Delay cells, which the bar on *xp* covers. Hold repair may use them, since
# one stands for a chain of two or three hold buffers.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Scan twins: a plain flop maps to the scan flop of the same drive and
# flavour. The scan flops have QN only, so every chain inverts at each stage.
set scan_twins {}
foreach flavour $flavours {
    foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} {
        dict set scan_twins ${plain}_ASAP7_75t_$flavour ${scan}_ASAP7_75t_$flavour
    }
}
set scan_flop_pins {clock CLK enable SE input SI output QN}
set scan_buffer BUFx2_ASAP7_75t_R

# Pins through which a clock passes buffers, inverters and clock gates
set clock_through_pins {CLK A}

# Integrated clock gates, by master name
set clock_gate_pattern {^ICG}

# Threshold flavour in a cell name
set flavour_pattern {_ASAP7_75t_(R|L|SL)$}

# Buffers and inverters, which repair puts into nets in trees that keep
# each load's polarity
set repeater_pattern {^(BUF|INV)}

# Spare cells: the mix of one group (specification, Spare cells), masters
# of the design's own drive strengths and flavour. With it a group builds
# a counter bit, an equality compare of a bit or two and a two-input
# multiplexer at once. The flops are the design's scan flop, so that a later
# change can stitch one into a chain in metal only.
set spare_mix {
    INVx1_ASAP7_75t_R 3
    INVx2_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 2
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 2
    XNOR2x2_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1
    OA21x2_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2
    ICGx1_ASAP7_75t_R 1
}
# Tie-low cells a group for the data inputs, which take them in turn. The
# clock pins of the flops and the clock gate have a tie cell of their own.
set spare_ties 3
