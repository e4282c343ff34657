# Routing settings shared by the routing and ECO stages

# Route in detail on M2 to M7, with M1 for pin access alone
# Router wires on M1 beside the cells' own V0 cuts break the DRC deck's rule
# V0.M1.AUX.3, and M7 is the top layer that the parent leaves to the block.
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}

# Check the routed design against the rules and count the markers
proc check_routes {report} {
    drt::check_drc -output_file $report
    set markers 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $file
    return $markers
}
