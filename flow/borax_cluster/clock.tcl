# Borax cluster clock trees

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs, not on the platform's
# average layer
set_wire_rc -clock -layer M5

# Release the region bounds, which served placement. The tree builder
# legalizes its buffers outside every group, so a bound region would push
# its own leaf buffers out to the channels.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build both trees with the SRAM clock pins off them, and hang each pin
# beside the nearest register leaf of the core tree. The core tree reaches
# the top's flops and clock gates and the four partition clock pins. The
# builder balances each partition pin by the max_clock_tree_path of its
# timing view, so the pin is reached early by the partition's own insertion
# delay and its registers line up with the top's. The fabric tree serves
# the AHB slave alone.
set sram_clock_pins [hold_sram_clock_pins]
build_clock_trees
hang_sram_clock_pins $sram_clock_pins clk_core
