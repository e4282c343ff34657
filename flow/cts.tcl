# Clock tree

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

# Read the placed design at both corners
read_db $flow_dir/6_place.odb
read_corners func
free_scan_enable
set_routing_layers -signal M2-M7 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set db [ord::get_db]

# Find the sinks of clk_det, through the clock gates
# Macros and gates are counted with the registers behind them, so that the
# trunk ends at the centre of what the tree must reach.
set clock_net [[$block findBTerm clk_det] getNet]
set gated_nets {}
set macro_pins {}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set loads [list $iterm]
    if {[string match ICG* [$master getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend gated_nets $gated
        set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    } elseif {[$master isBlock]} {
        lappend macro_pins $iterm
    }
    foreach load $loads {
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
puts [format "cts: clk_det reaches %d sinks through %d clock gates, centre (%.1f %.1f) um" \
    $sinks [llength $gated_nets] [microns $centre_x] [microns $centre_y]]

# Move every sink of the port onto the tap net at the end of the trunk
set tap_net [odb::dbNet_create $block clk_det_tap]
$tap_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $tap_net
}

# Build the trunk from the south-west pin to the centre
# Buffers stand every 45 um or less along the line from the pin, the last at
# the centre, and drive wide wires on M5 and M6.
set pin_box [[$block findBTerm clk_det] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set length [microns [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]]
set stages [expr {max(1, int(ceil($length / 45.0)))}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_cells {}
set trunk_nets [list $clock_net]
set previous $clock_net
for {set k 1} {$k <= $stages} {incr k} {
    set buffer [odb::dbInst_create $block $trunk_master clk_det_trunk_buffer_$k]
    set x [expr {round($pin_x + ($centre_x - $pin_x) * $k / $stages)}]
    set y [expr {round($pin_y + ($centre_y - $pin_y) * $k / $stages)}]
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] [expr {max($y, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    if {$k == $stages} {
        set next $tap_net
    } else {
        set next [odb::dbNet_create $block clk_det_trunk_$k]
        $next setSigType CLOCK
        lappend trunk_nets $next
    }
    [$buffer findITerm Y] connect $next
    lappend trunk_cells $buffer
    set previous $next
}
global_connect
puts [format "cts: trunk of %d buffers over %.1f um" $stages $length]

# Give the trunk wide wires and keep it as built
# The ASAP7 width tables allow no double width on M5 and M6, so the trunk takes
# the next legal widths, 0.12 um and 0.16 um, with double spacing.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16} -spacing {M5:M6 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach buffer $trunk_cells {
    set_dont_touch [$buffer getName]
}
foreach net $trunk_nets {
    set_dont_touch [$net getName]
}

# Build the register trees of both clocks
# The sixteen macros stay on the tap net, so the tree builder gives each its
# own leaf within the register tree, balanced with the registers. Leaves aim
# at 55 ps of slew at SS, below the 60 ps that the clock pins may see at TT,
# because a leaf that spans a macro column grows slower once routed.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -max_skew 40 -max_slew 55

# Report where each macro's branch meets the rest of the tree
foreach iterm $macro_pins {
    set net [$iterm getNet]
    set from $iterm
    set levels 0
    while {[llength [$net getITerms]] <= 2} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set from [$driver findITerm A]
        set net [$from getNet]
        incr levels
    }
    puts "cts: [[$iterm getInst] getName] joins the register tree at [$net getName], $levels buffers up"
}

# Make sure a small clock still has a tree
# The tree builder can leave a clock of a few registers on the port's own net.
foreach port {clk_det clk_cfg} {
    set net [[$block findBTerm $port] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers > 0} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port drove $registers registers directly, buffered"
    }
}

# Time the tree and let the port budgets follow it
set ::clock_tree_built 1
read_constraints func
free_scan_enable
estimate_parasitics -placement
if {[refresh_port_reference]} { estimate_parasitics -placement }
report_corners cts_tree

# Repair slew, setup and hold at both corners
# The SRAM inputs want about 50 ps of hold. Every end keeps 15 ps in hand for
# what routing and extraction change.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_corners cts
report_cell_counts cts
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout}

write_db $flow_dir/7_cts.odb
