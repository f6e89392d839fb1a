# Floorplan and scan targets of the ECO'd top

source flow/borax_cluster/targets.tcl

# Utilization of the routed top, which the ECO does not place again: that
# of release 1.0.1 (57.85 % over the placeable area) and at most half a
# point more
set utilization_band(final) {0.578 0.5835}
