# Borax shard clock tree

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Build the tree with the SRAM clock pins off it, and hang each pin beside
# the nearest register leaf
set sram_clock_pins [hold_sram_clock_pins]
build_clock_trees
hang_sram_clock_pins $sram_clock_pins clk_core
