# Functional ECO on the routed base database

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

# Read the base's final database
set base_dir $::env(BASE_FLOW_DIR)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_corners func
free_scan_enable
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each base cell's master
set base_master [dict create]
foreach inst [$block getInsts] {
    dict set base_master [$inst getName] [[$inst getMaster] getName]
}

# Apply the planned edits
# Every net whose pins change loses its wires, so that the router connects
# it again; all other wires stay as routed.
set touched [dict create]
proc eco_cell {name master x y} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
}
proc eco_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} { error "eco: cannot create net $name" }
}
proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}
proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
}

remove_fillers
global_route -start_incremental
source $flow_dir/eco_edits.tcl
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewired
}
puts "eco: [llength [dict keys $touched]] nets touched, $rewired rerouted"

# Legalize the new cells with every base cell held in place
proc hold_base_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_master $name]} continue
        if {[dict get $::base_master $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc release_base_cells {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}
set held [hold_base_cells]
detailed_placement
release_base_cells $held
check_placement
global_connect

# Route the changed nets
global_route -end_incremental
detailed_route {*}$route_args -output_drc $reports/drc_eco_change.rpt -verbose 0
if {[check_antennas -report_file $reports/antenna_eco_change.rpt] > 0} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args -output_drc $reports/drc_eco_change.rpt -verbose 0
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
time_extracted $flow_dir/eco_change.spef
report_corners eco_change

# Repair what the change left
proc setup_left {} {
    expr {min([sta::worst_slack -max -scene ss], [sta::worst_slack -max -scene ff])}
}
proc hold_left {} {
    expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}
}
proc limits_left {} {
    expr {min([sta::max_slew_check_slack], [sta::max_capacitance_check_slack])}
}
set round 0
while {min([setup_left], [hold_left], [limits_left]) < 0 && $round < 3} {
    incr round
    puts [format "eco: repair round %d, setup %.1f ps, hold %.1f ps, limits %.3f" \
        $round [setup_left] [hold_left] [limits_left]]
    remove_fillers
    global_route -start_incremental
    if {[limits_left] < 0} { repair_design }
    if {[setup_left] < 0} { repair_timing -setup -setup_margin 5 }
    if {[hold_left] < 0} { repair_timing -hold -hold_margin 5 }
    set held [hold_base_cells]
    detailed_placement
    release_base_cells $held
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $reports/drc_eco_change.rpt -verbose 0
    if {[check_antennas -report_file $reports/antenna_eco_change.rpt] > 0} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args -output_drc $reports/drc_eco_change.rpt -verbose 0
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
    time_extracted $flow_dir/eco_change_round_$round.spef
    report_corners eco_change_round_$round
}

# Count what the router left and what changed
puts "eco: [check_routes $reports/drc_check_eco.rpt] rule violations, [check_antennas] antenna violations"
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $base_master $name]} {
        incr added
    } elseif {[dict get $base_master $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"
report_corners final
report_cell_counts final
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/paths_eco_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} > $reports/hold_eco_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
