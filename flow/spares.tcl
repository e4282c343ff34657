# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# One group: ten spares and the tie-low cell that holds their inputs
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 15.0
set spare_pitch 21.0

# Standard-cell area: the core less each macro and its keep-out
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set keep_out 2.16
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
        [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
}

proc in_cell_area {x y} {
    lassign $::core_box xl yl xh yh
    if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} { return 0 }
    foreach box $::macro_boxes {
        lassign $box bxl byl bxh byh
        if {$x > $bxl && $x < $bxh && $y > $byl && $y < $byh} { return 0 }
    }
    return 1
}

# Sample the standard-cell area every micron
lassign $core_box core_xl core_yl core_xh core_yh
set samples {}
for {set x [expr {$core_xl + 0.5}]} {$x < $core_xh} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$core_yl + 0.5}]} {$y < $core_yh} {set y [expr {$y + 1.0}]} {
        if {[in_cell_area $x $y]} { lappend samples [list $x $y] }
    }
}

proc nearest_sample {x y} {
    set best {}
    set best_distance 1e9
    foreach point $::samples {
        lassign $point sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# Group sites: the regular grid, moved out of any macro
set groups {}
set columns [expr {int(ceil(($core_xh - $core_xl) / $spare_pitch))}]
set rows [expr {int(ceil(($core_yh - $core_yl) / $spare_pitch))}]
set pitch_x [expr {($core_xh - $core_xl) / $columns}]
set pitch_y [expr {($core_yh - $core_yl) / $rows}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_xl + ($i + 0.5) * $pitch_x}]
        set y [expr {$core_yl + ($j + 0.5) * $pitch_y}]
        if {![in_cell_area $x $y]} { lassign [nearest_sample $x $y] x y }
        lappend groups [list grid $x $y clk_det]
    }
}
puts [format "spares: grid of %d by %d, pitch %.2f by %.2f um" $columns $rows $pitch_x $pitch_y]

# Add a group beside each port group, 5 um inside the edge
# The register port's group takes its flop on clk_cfg, the clock of the
# registers beside those pins.
proc port_centre {pattern} {
    set xs {}
    set ys {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] == 0} { error "spares: no port matches $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach {region pattern clock} {west smp_* clk_det east apr_* clk_det south cfg_req clk_cfg} {
    lassign [port_centre $pattern] x y
    set x [expr {min(max($x, $core_xl + 5.0), $core_xh - 5.0)}]
    set y [expr {min(max($y, $core_yl + 5.0), $core_yh - 5.0)}]
    lassign [nearest_sample $x $y] x y
    lappend groups [list $region $x $y $clock]
}

# Add a group beside each bank's and delay pair's clock gate
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {g_(bank|pair)\\?\[([0-9])\\?\]\.u_(bank|pair)_cg\.u_icg$} $name -> unit index]} continue
    lassign [$inst getLocation] x y
    lassign [nearest_sample [microns $x] [microns $y]] x y
    lappend groups [list $unit$index $x $y clk_det]
}

# Fill the gaps left by macros until every point is within reach
# A group may move by legalization, so the fill aims a micron inside the reach.
proc farthest_sample {} {
    set worst {}
    set worst_distance -1
    foreach point $::samples {
        lassign $point sx sy
        set nearest 1e9
        foreach group $::groups {
            set distance [expr {hypot([lindex $group 1] - $sx, [lindex $group 2] - $sy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $point
        }
    }
    return [list {*}$worst $worst_distance]
}
while {1} {
    lassign [farthest_sample] x y distance
    if {$distance <= $spare_reach - 1.0} break
    lappend groups [list fill $x $y clk_det]
    puts [format "spares: fill group at %.1f %.1f, the farthest point was %.1f um away" $x $y $distance]
}
puts [format "spares: farthest point %.1f um from a group" $distance]

# Place each group's cells in one row, centred on its site
set clock_nets [dict create clk_det [[$block findBTerm clk_det] getNet] clk_cfg [[$block findBTerm clk_cfg] getNet]]
set scan_enable [port_net scan_en]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [microns [$row_height getHeight]]
set number 0
foreach group $groups {
    lassign $group region x y clock
    set prefix [format "spare_g%02d" $number]
    set tie_master [$db findMaster $spare_tie]
    set width [microns [$tie_master getWidth]]
    foreach {kind master_name} $spare_kinds {
        set width [expr {$width + [microns [[$db findMaster $master_name] getWidth]]}]
    }
    set cursor [expr {$x - $width / 2}]
    set row_y [expr {$core_yl + floor(($y - $core_yl) / $row_height) * $row_height}]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation [dbu $cursor] [dbu $row_y]
    $tie setPlacementStatus PLACED
    odb::dbStringProperty_create $tie region $region
    set cursor [expr {$cursor + [microns [$tie_master getWidth]]}]

    foreach {kind master_name} $spare_kinds {
        set master [$db findMaster $master_name]
        set spare [odb::dbInst_create $block $master ${prefix}_$kind]
        $spare setLocation [dbu $cursor] [dbu $row_y]
        $spare setPlacementStatus PLACED
        set cursor [expr {$cursor + [microns [$master getWidth]]}]
        if {$kind eq "flop"} {
            [$spare findITerm D] connect $low
            [$spare findITerm CLK] connect [dict get $clock_nets $clock]
            [$spare findITerm SE] connect $scan_enable
            set output [odb::dbNet_create $block ${prefix}_flop_q]
            [$spare findITerm QN] connect $output
            [$spare findITerm SI] connect $output
            continue
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $spare setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "spares: %s %s at %.1f %.1f, flop on %s" $prefix $region $x $y $clock]
    incr number
}
puts "spares: [llength $groups] groups of [expr {[llength $spare_kinds] / 2}] spares and a tie cell"

# Connect the spares to the supplies
global_connect
