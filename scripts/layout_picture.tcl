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

# Draw the signal wires over the cells, without the supply nets
# The straps on M5 to M7 would cover most of the routing.
file mkdir [file dirname $picture]
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: wrote $picture"
