# Placement density by region

set database $::env(DENSITY_DB)
set table_file $::env(DENSITY_TABLE)
set tile 10.0
set failures 0

proc say {text} {
    puts "region_density: $text"
    puts $::table $text
}

file mkdir [file dirname $table_file]
set table [open $table_file w]
if {![file exists $database]} {
    say "FAIL no database at $database"
    close $table
    exit 1
}
read_db $database
set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::per_um} }
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Find the traceback columns and the delay macros
set columns {}
set delay_lx $core_ux
set delay_ly $core_uy
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_32x46"} {
        lappend columns [um [$box xMin]] [um [$box xMax]]
    } elseif {$master eq "fakeram7_64x28"} {
        set delay_lx [expr {min($delay_lx, [um [$box xMin]])}]
        set delay_ly [expr {min($delay_ly, [um [$box yMin]])}]
    }
}
if {[llength $columns] != 24} {
    say "FAIL found [expr {[llength $columns] / 2}] traceback macros in $database, expected 12"
    close $table
    exit 1
}
set columns [lsort -real $columns]
set group_lx [lindex $columns 0]
set group_ux [lindex $columns end]

# Name the regions as x bands of the core
# West of the macro group, the group with its channel, and east of it.
set halo 2.16
set regions [list \
    west    $core_lx [expr {$group_lx - $halo}] \
    channel [expr {$group_lx - $halo}] [expr {$group_ux + $halo}] \
    east    [expr {$group_ux + $halo}] $core_ux]

# Add the boxes of the ACS state registers and of the output stage
foreach {name pattern} {acs {u_front.u_acs.g_state*} output {u_back.u_output.*}} {
    set lx $core_ux
    set ly $core_uy
    set ux $core_lx
    set uy $core_ly
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set lx [expr {min($lx, [um [$box xMin]])}]
        set ly [expr {min($ly, [um [$box yMin]])}]
        set ux [expr {max($ux, [um [$box xMax]])}]
        set uy [expr {max($uy, [um [$box yMax]])}]
    }
    if {$ux <= $lx} {
        say "FAIL no instance of $pattern in $database"
        close $table
        exit 1
    }
    set boxes($name) [list $lx $ly $ux $uy]
}

# Sum free row area and cell area on a grid of tiles
# Rows under macros and keep-outs are not free; taps count as cells.
set nx [expr {int(ceil(($core_ux - $core_lx) / $tile))}]
set ny [expr {int(ceil(($core_uy - $core_ly) / $tile))}]
array set free {}
array set used {}
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} { set free($i,$j) 0.0; set used($i,$j) 0.0 }
}

# Add a box's area to the tiles it covers
proc spread {name lx ly ux uy} {
    upvar #0 $name grid
    set i0 [expr {max(0, int(($lx - $::core_lx) / $::tile))}]
    set i1 [expr {min($::nx - 1, int(($ux - $::core_lx - 1e-6) / $::tile))}]
    set j0 [expr {max(0, int(($ly - $::core_ly) / $::tile))}]
    set j1 [expr {min($::ny - 1, int(($uy - $::core_ly - 1e-6) / $::tile))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set tx0 [expr {$::core_lx + $i * $::tile}]
            set ty0 [expr {$::core_ly + $j * $::tile}]
            set w [expr {min($ux, $tx0 + $::tile) - max($lx, $tx0)}]
            set h [expr {min($uy, $ty0 + $::tile) - max($ly, $ty0)}]
            if {$w > 0 && $h > 0} { set grid($i,$j) [expr {$grid($i,$j) + $w * $h}] }
        }
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    spread free [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    spread used [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    incr cells
}
if {$cells == 0} {
    say "FAIL no placed cells in $database"
    close $table
    exit 1
}

# Report a region's mean density and its fullest tile
proc report_region {name rows area worst where} {
    if {$rows <= 0} {
        say "FAIL region $name has no rows"
        incr ::failures
        return
    }
    say [format "%-8s %18s %10.1f %10.1f %8.1f %9.1f" $name $where $rows $area [expr {100 * $area / $rows}] [expr {100 * $worst}]]
}

# Report each region: mean density and its fullest tile
say "database $database, $cells placed cells, tiles of $tile um"
say [format "macro group x %.2f..%.2f um, delay macros from x %.2f, y %.2f um" $group_lx $group_ux $delay_lx $delay_ly]
say [format "%-8s %18s %10s %10s %8s %9s" region "x (or box) um" "rows um2" "cells um2" "mean %" "worst %"]
foreach {name lx ux} $regions {
    set rows 0.0
    set area 0.0
    set worst 0.0
    for {set i 0} {$i < $nx} {incr i} {
        set centre [expr {$core_lx + ($i + 0.5) * $tile}]
        if {$centre < $lx || $centre >= $ux} continue
        for {set j 0} {$j < $ny} {incr j} {
            set rows [expr {$rows + $free($i,$j)}]
            set area [expr {$area + $used($i,$j)}]
            if {$free($i,$j) > 0.25 * $tile * $tile} {
                set worst [expr {max($worst, $used($i,$j) / $free($i,$j))}]
            }
        }
    }
    report_region $name $rows $area $worst [format "%7.2f..%7.2f" $lx $ux]
}
foreach name {acs output} {
    lassign $boxes($name) lx ly ux uy
    set rows 0.0
    set area 0.0
    set worst 0.0
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set cx [expr {$core_lx + ($i + 0.5) * $tile}]
            set cy [expr {$core_ly + ($j + 0.5) * $tile}]
            if {$cx < $lx || $cx >= $ux || $cy < $ly || $cy >= $uy} continue
            set rows [expr {$rows + $free($i,$j)}]
            set area [expr {$area + $used($i,$j)}]
            if {$free($i,$j) > 0.25 * $tile * $tile} {
                set worst [expr {max($worst, $used($i,$j) / $free($i,$j))}]
            }
        }
    }
    report_region $name $rows $area $worst [format "%.0f,%.0f..%.0f,%.0f" $lx $ly $ux $uy]
}
close $table
if {$failures} { exit 1 }
puts "region_density: done"
