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

# Size a 2:1 die for 46% utilization of the core
# The core sits a margin m inside the die, so (2H - 2m)(H - 2m) = area / 0.46
# gives the die height H. The lower-left margin keeps rows on the 0.54 um rail
# pitch and sites on the 0.108 um grid shared by sites and M1 and M3 tracks.
set utilization 0.46
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_target)) / 4}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set sites [expr {int(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and routing tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $flow_dir/1_floorplan.odb
