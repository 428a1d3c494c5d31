# Layout picture of a placed level
foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
puts "read $env(PICTURE_DEF)"

# Show macros, the M6 straps and the placement density as a heat map; single
# standard cells are left out, since at this size they are noise
set options {}
foreach {control value} {
    Layers/* false Layers/M6 true Tracks/* false Misc/Instances/Pins false
    Instances/StdCells/* false
    {Heat Maps/Placement Density} true
} {
    lappend options -display_option [list $control $value]
}

# Fit the longer side of the die to the size asked for
set die [[ord::get_db_block] getDieArea]
set width [expr {round($env(PICTURE_SIZE) * [$die dx] / double(max([$die dx], [$die dy])))}]
save_image -width $width {*}$options $env(PICTURE_PNG)
puts "wrote $env(PICTURE_PNG)"
