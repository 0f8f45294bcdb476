# ------------------------------------------------------------------
# image.tcl  Picture of a placed or routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Layout from the stage's DEF
set name [env_or IMAGE_NAME 9_place]
set def $build_dir/$name.def
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def

# Cells, macros, keep-outs, pins and signal wires, without the supply
# grid and the fill
set width [env_or IMAGE_WIDTH 1600]
set picture [env_or IMAGE_OUT $build_dir/$name.png]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $build_dir/$name.part.png
if {![file exists $build_dir/$name.part.png]} { fail "no picture written" }
file rename -force $build_dir/$name.part.png $picture
