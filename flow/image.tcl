# ------------------------------------------------------------------
# image.tcl  Picture of the placed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Layout from the placed DEF
set def $build_dir/9_place.def
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def

# Cells, macros, keep-outs and pins, without the supply grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $build_dir/9_place.part.png
if {![file exists $build_dir/9_place.part.png]} { fail "no picture written" }
file rename -force $build_dir/9_place.part.png $build_dir/9_place.png
