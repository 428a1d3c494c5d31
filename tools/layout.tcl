# Router hooks of every layout stage

# Global routing that stops where an edge needs more wires than it has tracks. The
# router only warns of such edges and leaves them to detailed routing.
proc route_globally {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    foreach line [regexp -all -inline -line {^\[WARNING GRT-\d+\].*$} $text] {
        puts "router warning: $line"
    }
    if {[regexp {(\d+) gcell edges? ha(?:s|ve) more wires than free tracks} $text -> edges]} {
        error "overflow: $edges gcell edges over the real capacity, on the router's count"
    }
    puts "overflow: no gcell edge over the real capacity, on the router's count"
}

# Repair hold and setup on the extracted routes, routing each round of repairs and
# undoing rounds that make things worse
proc repair_routed {hold_margin top_layer} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}
