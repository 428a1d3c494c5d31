# Layout picture of a placed level
foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
puts "read $env(PICTURE_DEF)"

# Show macros, the M6 straps and the placement density as a heat map; at this width
# single standard cells are too small to be drawn
set options {}
foreach {control value} {
    Layers/* false Layers/M6 true Tracks/* false Misc/Instances/Pins false
    {Heat Maps/Placement Density} true
} {
    lappend options -display_option [list $control $value]
}
save_image -width $env(PICTURE_WIDTH) {*}$options $env(PICTURE_PNG)
puts "wrote $env(PICTURE_PNG)"
