# Top placement steps

# Lift the units' strips: global placement has put each unit beside its pins, and the
# repair's buffers and the legaliser must be free to use every row
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "strips lifted for repair and legal placement"

# Router settings of the top
source $::env(PNR_SETTINGS)

# Free the span nets whose slew breaks a limit unbuffered, for the repair below
estimate_parasitics -placement
with_output_to_variable slews { report_check_types -max_slew -violators }
set freed 0
foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slews] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr freed
    }
}
puts "span nets: $freed freed for repair of their slew"

# Bound the nets to the slices' reserved inputs before the repair
bound_reserved_inputs
