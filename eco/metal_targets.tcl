# Floorplan and scan targets of the metal change

source flow/borax_cluster/targets.tcl

# Utilization of the routed top, which a metal change does not place again:
# that of release 1.2's final stage (59.48 % over the placeable area, the
# repair and hold cells included), within a tenth of a point
set utilization_band(final) {0.5938 0.5958}
