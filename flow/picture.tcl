# Layout picture

source flow/settings.tcl

# Choose the layout and the picture
set layout $build_dir/power_grid/3_power_grid.def
if {[info exists ::env(PICTURE_DEF)]} {
    set layout $::env(PICTURE_DEF)
}
set picture [file rootname $layout].png
if {[info exists ::env(PICTURE_PNG)]} {
    set picture $::env(PICTURE_PNG)
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# Draw the die at about 800 pixels across
# The rails and the M8 and M9 mesh are left out, since at this scale they hide the macros and the straps below.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 800}]
set hidden {}
foreach layer {M1 M2 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}

# Hide the signal wires of a routed layout
# Once routed, they cover the whole die, so the picture keeps cells, macros, straps and the clock nets.
lappend hidden -display_option {Nets/Signal false}
save_image -resolution $microns_per_pixel {*}$hidden $picture
puts "picture: wrote $picture from $layout"
