# Floorplan

source [file dirname [info script]]/kit.tcl

# Read the synthesized netlist
foreach lef $kit_lefs { read_lef $lef }
foreach lib $kit_liberty { read_liberty $lib }
read_verilog $flow_dir/synth/$top.v
link_design $top

# Sum the netlist's cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Fix the outline frozen at RTL freeze
# The die is the 2:1 outline sized for 46% utilization of the netlist at
# freeze (a derivative sets its own in its floorplan settings). Pins, macro
# places, straps and the supply feed points all follow from it, so a netlist
# that grows shows as utilization instead.
set die_width $floor(die_width)
set die_height $floor(die_height)
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

# Stop on a netlist that no longer fits
# Above 47% (the base's ceiling) the placement margin that the timing closure
# counted on is gone.
set max_utilization $floor(max_utilization)
if {[info exists ::env(MAX_UTILIZATION)]} {
    set max_utilization $::env(MAX_UTILIZATION)
}
if {$utilization > $max_utilization} {
    error [format "floorplan: utilization %.1f%% is above %.1f%%, the netlist no longer fits the frozen outline" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# Make the rows and routing tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $flow_dir/1_floorplan.odb
