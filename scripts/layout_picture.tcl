# Layout picture of a stage

source flow/lib/flow.tcl
set stage $::env(PICTURE_STAGE)
set picture $::env(PICTURE_FILE)

# Read the views and the stage's DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build_dir $stage $top.def]
puts "picture: read $stage of $top"

# Draw the die at 1,600 pixels across, signal wires over the cells
# The straps on M5 to M7 would cover most of the routing. The scale goes
# beside the picture, so that the spare groups can be marked on it.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set resolution [expr {$width / 1600.0}]
file mkdir [file dirname $picture]
save_image -area [list 0 0 $width $height] -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
set out [open $picture.scale w]
puts $out "$resolution $height"
close $out
puts "picture: wrote $picture at $resolution um a pixel"
