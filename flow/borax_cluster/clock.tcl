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

# Align the partitions' registers with the top's
# The builder balances a partition pin by the latest clock path of the
# partition's view, which lay about 50 ps after the mean of the partition's
# registers at SS. That clocked the partitions' registers 48 ps
# before the top's, and flat timing then missed setup at the pipe response
# outputs and hold at the pipe request inputs. Each partition's clock pin
# gets clock buffers in front of it until its registers' mean, from the
# partition's own run, lies within half a buffer of the top's mean. They
# stand at the leaf buffer that fed the pin, and are legalized with the
# rest of the stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shard_mean [string trim [read [set stream [open [file join $shard_views borax_shard_SS.latency]]]]]
close $stream
set top_mean [register_mean_arrival slow]
foreach shard [concat $north_shards $south_shards] {
    set pin [get_pins $shard/clk_core]
    set added 0
    for {set step 0} {$step < 8} {incr step} {
        set arrival [clock_arrival $pin slow]
        set gap [expr {$top_mean - $shard_mean - $arrival}]
        if {$gap < $partition_clock_step / 2.0} {
            break
        }
        insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
            -buffer_name ${shard}_clkdelay -net_name ${shard}_clkdelay
        set net [[[ord::get_db_block] findInst $shard] findITerm clk_core]
        set buffer [[net_driver [$net getNet]] getInst]
        [$net getNet] setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set feeder [[net_driver [$iterm getNet]] getInst]
            }
        }
        lassign [$feeder getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        incr added
    }
    puts [format "clock: %s registers at %.1f ps against the top's %.1f ps at SS, after %d clock buffers" \
        $shard [expr {[clock_arrival $pin slow] + $shard_mean}] $top_mean $added]
}
