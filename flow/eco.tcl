# Timing ECO on the routed design

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

# Read the routed design
read_db $flow_dir/9_route.odb
set ::clock_tree_built 1
read_corners func
free_scan_enable
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set reports $flow_dir/reports
file mkdir $reports

# Time it on extracted wires
time_extracted $flow_dir/eco_start.spef
report_corners eco_start

# Find what is left at either corner
proc setup_left {} {
    expr {min([sta::worst_slack -max -scene ss], [sta::worst_slack -max -scene ff])}
}
proc hold_left {} {
    expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}
}
proc limits_left {} {
    expr {min([sta::max_slew_check_slack], [sta::max_capacitance_check_slack])}
}

# Pad hold at the SRAM inputs
# The SRAMs' typical-only views give a flat 50 ps hold time at every corner,
# so each SRAM input that keeps less than 15 ps of hold gets a buffer.
proc macro_hold_short {target} {
    set short {}
    set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $target} { lappend short $pin }
    }
    return $short
}

# Repair to the hand-off margins and route the changes
# Setup keeps 25 ps at the flow's own timing, which reads about 9 ps below
# sign-off at SS. Each step runs only where its margin is short, so that a
# design that keeps them passes through unchanged and the routed design stands
# as the final one. A round sizes and buffers, places the new cells, routes the
# nets that changed, writes the result and extracts again, up to three rounds.
# Fillers make way for the new cells and come back after. The result is
# written before the extraction, which drops the router's patches.
set setup_target 25
set macro_hold_target 15
foreach suffix {odb def v} {
    file copy -force $flow_dir/9_route.$suffix $flow_dir/final.$suffix
}
set round 0
while {([setup_left] < $setup_target || [hold_left] < 0 || [limits_left] < 0 ||
        [llength [macro_hold_short $macro_hold_target]] > 0) && $round < 3} {
    incr round
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, limits %.3f, %d SRAM inputs short of hold" \
        $round [setup_left] [hold_left] [limits_left] [llength [macro_hold_short $macro_hold_target]]]
    remove_fillers
    global_route -start_incremental
    if {[limits_left] < 0} { repair_design }
    if {[setup_left] < $setup_target} { repair_timing -setup -setup_margin [expr {$setup_target + 5}] }
    if {[hold_left] < 0} { repair_timing -hold -hold_margin 5 }
    foreach pin [macro_hold_short $macro_hold_target] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_macro
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $reports/drc_eco.rpt -verbose 0
    if {[check_antennas -report_file $reports/antenna_eco.rpt] > 0} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args -output_drc $reports/drc_eco.rpt -verbose 0
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
    time_extracted $flow_dir/eco_round_$round.spef
    report_corners eco_round_$round
}
if {$round == 0} {
    puts "eco: nothing to repair"
}

# Route again where the router left markers
# A route that ends clean is left as it is. Otherwise the wires of every net
# that a marker names, and of every net whose wires' box covers a marker, are
# taken off and routed again, up to two passes; the router can then use the
# tracks that those wires held.
proc marker_nets {report} {
    set named {}
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend named $name }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
        }
    }
    close $file
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $named] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire_box [$wire getBBox]
        if {$wire_box eq "NULL"} continue
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$wire_box xMin] <= $x1 && [$wire_box xMax] >= $x0 && [$wire_box yMin] <= $y1 && [$wire_box yMax] >= $y0} {
                lappend nets $net
                break
            }
        }
    }
    return [lsort -unique $nets]
}
set pass 0
while {[set markers [check_routes $reports/drc_check_final.rpt]] > 0 && $pass < 2} {
    incr pass
    set nets [marker_nets $reports/drc_check_final.rpt]
    puts [format "eco: %d markers left, routing pass %d on %d nets" $markers $pass [llength $nets]]
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $reports/drc_eco.rpt -verbose 0
    global_connect
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
    time_extracted $flow_dir/eco_markers_$pass.spef
    report_corners eco_markers_$pass
}

# Count what the router left
puts "eco: [check_routes $reports/drc_check_final.rpt] rule violations, [check_antennas] antenna violations"

# Report the final timing
report_corners final
report_cell_counts final
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/paths_final_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} > $reports/hold_final_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
