# Layout picture of a placed level
foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
puts "read $env(PICTURE_DEF)"

# Show macros, the M6 straps and the placement density as a heat map; single
# standard cells are left out, since at this size they are noise. A routed layout
# shows its clock nets instead.
set controls {Layers/* false Tracks/* false Misc/Instances/Pins false Instances/StdCells/* false}
if {[info exists env(PICTURE_ROUTED)] && $env(PICTURE_ROUTED)} {
    lappend controls Layers/M4 true Layers/M5 true Layers/M6 true \
        Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true Instances/Physical/* false
} else {
    lappend controls Layers/M6 true {Heat Maps/Placement Density} true
}
set options {}
foreach {control value} $controls {
    lappend options -display_option [list $control $value]
}

# Fit the longer side of the die to the size asked for
set die [[ord::get_db_block] getDieArea]
set width [expr {round($env(PICTURE_SIZE) * [$die dx] / double(max([$die dx], [$die dy])))}]
save_image -width $width {*}$options $env(PICTURE_PNG)
puts "wrote $env(PICTURE_PNG)"
