# Borax shard power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the partition's pins
# M1 and M2 follow the rows. M5 and M6 spread the current over the block, and
# the M7 straps are the partition's supply pins, which the top joins from M8.
# The partition routes no signal on M7, so its pins stand a pair every
# 5.4 um, and M5, which routing fills to 16%, has a pair every 2.7 um. With
# a pair of each every 10.8 and 5.4 um, the cells at the row ends beside
# the SRAMs and the park buffer dropped up to 0.66% on VDD at the heavy
# run, over the partition's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 are spread, since the default array breaks the
# rule deck's V6 spacing of 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins
# The macros' VDD and VSS run across them on M4, and the core's M5 straps
# pass over them, so only the M4 to M5 vias are added.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Park buffer supply
# Its 1.5 mW enters a 28 um tall macro, which two core M5 straps fed at
# 1.7% of drop. Straps at a fifth of the core pitch over it share the
# current among many more vias.
define_pdn_grid -name park -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid park -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid park -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.513
add_pdn_connect -grid park -layers {M4 M5}
add_pdn_connect -grid park -layers {M5 M6}
add_pdn_connect -grid park -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
