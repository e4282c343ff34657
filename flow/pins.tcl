# Pin placement

source [file dirname [info script]]/kit.tcl

# Read the placed macros
read_db $flow_dir/2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Collect port names by pattern, failing on a pattern that finds none
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                set matched 1
            }
        }
        if {!$matched} { error "pins: no port matches $pattern" }
    }
    return $found
}

# Place the clock and reset of the detector
# clk_det enters at the south-west corner, beside the clock synthesizer of the
# front end. The pin stands 3 um in from the corner to clear the die's corner
# spacing.
place_pin -pin_name clk_det -layer M5 -location {3.0 0.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports rst_det_n] -region bottom:4-10

# Put the sample stream west
set_io_pin_constraint -pin_names [ports smp_*] -region left:*

# Put the a priori and extrinsic streams east, below the delay macros
set delay_bottom $die_height
foreach inst [instances_of fakeram7_64x28] {
    set delay_bottom [expr {min($delay_bottom, [microns [[$inst getBBox] yMin]])}]
}
set east_top [expr {$delay_bottom - 2.16}]
set_io_pin_constraint -pin_names [ports apr_* ext_*] -region right:0-$east_top

# Put the register port and scan south-centre
set south_begin [expr {0.3 * $die_width}]
set south_end [expr {0.7 * $die_width}]
set_io_pin_constraint -pin_names [ports clk_cfg rst_cfg_n cfg_* scan_*] \
    -region bottom:$south_begin-$south_end

# Place the rest on M4 across the side edges and M5 across the south edge
# A derivative with an outline of its own keeps the base's pin order from a
# pin plan instead: each run of pins keeps its spacing, and its first pin
# moves with the edge, scaled by the new length of that edge's pin range.
if {$floor(pin_plan) eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
} else {
    set extent_now [dict create left $die_height right $east_top bottom $die_width]
    set plan [open $floor(pin_plan)]
    set runs [dict create]
    set extent_then [dict create]
    while {[gets $plan line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[lindex $line 0] eq "extent"} {
            dict set extent_then [lindex $line 1] [lindex $line 2]
            continue
        }
        lassign $line edge name layer along
        if {$name eq "clk_det"} continue
        dict lappend runs $edge [list $name $layer $along]
    }
    close $plan
    set placed 0
    dict for {edge pins} $runs {
        set scale [expr {[dict get $extent_now $edge] / [dict get $extent_then $edge]}]
        set previous ""
        foreach pin [lsort -real -index 2 $pins] {
            lassign $pin name layer along
            if {$previous eq "" || $along - $previous > 1.0} {
                set anchor [expr {round($along * $scale / 0.048) * 0.048}]
                set first $along
            }
            set previous $along
            set place [expr {$anchor + $along - $first}]
            switch $edge {
                left { set location [list 0.0 $place] }
                right { set location [list $die_width $place] }
                bottom { set location [list $place 0.0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr placed
        }
    }
    puts "pins: $placed pins placed in the order of $floor(pin_plan)"
}

write_db $flow_dir/3_pins.odb
