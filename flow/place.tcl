# Placement

source [file dirname [info script]]/kit.tcl

# Read the scan netlist and the functional constraints
read_db $flow_dir/5_scan.odb
read_timing func

# Signals route on M2 to M7; M1 holds the cell pins and rails. The clock keeps
# to M4 and up, where wires are wider and less resistive.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep repairs to the cells that synthesis used
# Scan flops and clock gates come only from the scan step and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Place globally, timing-driven
# The base's target density of 0.55 over a 46% core leaves room for the clock
# tree, hold buffers and the later functional changes. A derivative sets its
# own, with site padding on the units that keep a lower density.
# Each padding entry names a unit by its registers; the padding goes on them
# and on the logic of their fan-in cones.
foreach entry $floor(padding) {
    lassign $entry patterns left right
    set cone [register_cone $patterns]
    set names {}
    set area 0.0
    foreach inst $cone {
        lappend names [$inst getName]
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set_placement_padding -instances [get_cells $names] -left $left -right $right
    puts [format "place: padding %d and %d sites on %d cells (%.1f um2) of %s" $left $right [llength $cone] $area $patterns]
}
global_placement -timing_driven -density $floor(density)
write_db $flow_dir/6_global.odb

# Add the spare cells of a revision that carries them
# They go in before the stitch, so that the spare flops join the chains.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source [file dirname [info script]]/spares.tcl
}

# Stitch the scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
# scan_en is under case analysis in functional mode, so its fanout to every
# scan flop is only buffered when the repair is told to take case ports.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Repair setup at the slow corner
# The ideal clock makes this an estimate; the clock tree stage repairs again.
repair_timing -setup

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Write the placed design
write_db $flow_dir/6_place.odb
write_def $flow_dir/6_place.def
write_verilog $flow_dir/6_place.v
