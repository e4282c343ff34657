# East-west crossings of the traceback columns

set table_lines {}
set failures 0

# Print a progress line
proc say {text} { puts "crossings: $text" }

# Add a line to the table
proc row {text} { lappend ::table_lines [string trimright $text] }

# Count a failure in the log and the table
proc fail {text} {
    say "FAIL $text"
    row "crossings: FAIL $text"
    incr ::failures
}

# Write the table and end, with 0 only when every section was computed
proc finish {} {
    if {$::failures == 0} {
        say "done"
    } else {
        say "FAIL, [expr {$::failures == 1 ? "1 failure" : "$::failures failures"}]"
    }
    if {[info exists ::env(CROSS_TABLE)] && $::env(CROSS_TABLE) ne ""} {
        file mkdir [file dirname $::env(CROSS_TABLE)]
        set file [open $::env(CROSS_TABLE) w]
        puts $file [join $::table_lines \n]
        close $file
    }
    exit [expr {$::failures > 0}]
}

proc um {dbu} { format %.3f [expr {double($dbu) / $::dbu_per_um}] }

# Strip bus indices and the register suffix from an instance or port name
proc strip_indices {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_.*$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[N]} name
    return $name
}

# Tell whether a master is a register: a cell with a clock pin
proc is_register {master} {
    if {![info exists ::register_masters($master)]} {
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
        }
        set ::register_masters($master) [expr {$clocked && ![$master isBlock]}]
    }
    return $::register_masters($master)
}

# Tell whether a net carries a clock
# Its type says so once the tree is built; before that, a clock pin among its
# sinks does.
proc is_clock {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Name the logic that drives a net
# Buffers and inverters are stepped over back to the register, macro or port
# behind them; any other cell counts as combinational.
proc driver_group {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [strip_indices [$bterm getName]]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "no driver" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return "[strip_indices [$inst getName]] (macro)" }
        if {[is_register $master]} { return [strip_indices [$inst getName]] }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return comb }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return comb }
        set net $input
    }
    return comb
}

# Collect the fixed shapes on the given layers
# Macro obstructions and pins moved to the macros' places, supply wires and
# their vias, and routing obstructions, each as {xMin yMin xMax yMax}.
proc fixed_shapes {block layer_names} {
    set shapes [dict create]
    foreach name $layer_names { dict set shapes $name {} }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set transform [$inst getTransform]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![dict exists $shapes [$layer getName]]} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set via_boxes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    set name [[$sbox getTechLayer] getName]
                    if {[dict exists $shapes $name]} {
                        dict lappend shapes $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                if {$via eq "NULL"} { error "a via of [$net getName] has no definition" }
                if {![dict exists $via_boxes $via]} {
                    set list {}
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [dict exists $shapes [$layer getName]]} {
                            lappend list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                    dict set via_boxes $via $list
                }
                lassign [$sbox getViaXY] x y
                foreach box [dict get $via_boxes $via] {
                    lassign $box name x0 y0 x1 y1
                    dict lappend shapes $name \
                        [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $shapes [$layer getName]]} continue
        dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# Tell whether y lies within one of the ranges {low high}
proc within {y ranges} {
    foreach range $ranges {
        if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} { return 1 }
    }
    return 0
}

# Merge ranges {low high} that overlap
proc merge_ranges {ranges} {
    set merged {}
    foreach range [lsort -real -index 0 $ranges] {
        lassign $range low high
        if {[llength $merged] && $low < [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $range
        }
    }
    return $merged
}

# Count the tracks of a layer that run free along x0..x1
# A shape that overlaps the segment closes every track closer to it than half
# the wire width plus a spacing: the layer's minimum spacing (rule "min"), or
# the spacing that its table gives for the shape's width (rule "table").
# Returns the tracks over the macros and beside them, and the free ones by
# each rule.
proc free_tracks {layer tracks shapes x0 x1 over} {
    set half [expr {[$layer getWidth] / 2.0}]
    set closed [dict create min {} table {}]
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1} continue
        set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
        foreach rule {min table} spacing [list [$layer getSpacing] [$layer getSpacing $width]] {
            dict lappend closed $rule [list [expr {$sy0 - $half - $spacing}] [expr {$sy1 + $half + $spacing}]]
        }
    }
    set counts [dict create over 0 beside 0 min_over 0 min_beside 0 table_over 0 table_beside 0]
    foreach y $tracks {
        dict incr counts [expr {[within $y $over] ? "over" : "beside"}]
    }
    foreach rule {min table} {
        set merged [merge_ranges [dict get $closed $rule]]
        set next 0
        foreach y $tracks {
            while {$next < [llength $merged] && [lindex $merged $next 1] <= $y} { incr next }
            if {$next < [llength $merged] && [lindex $merged $next 0] < $y} continue
            dict incr counts ${rule}_[expr {[within $y $over] ? "over" : "beside"}]
        }
    }
    return $counts
}

# Find the gcell boundary that stands for a line x
# West: the first boundary at or east of x, so that a route from any gcell
# west of x crosses it; east: the last boundary at or west of x; middle: the
# nearest one. Returns the index of the gcell east of the boundary.
proc boundary_at {grid_x x side} {
    set i [lsearch -integer -sorted -bisect $grid_x $x]
    switch $side {
        west { set k [expr {[lindex $grid_x $i] == $x ? $i : $i + 1}] }
        east { set k $i }
        middle {
            set k $i
            if {$i + 1 < [llength $grid_x] && [lindex $grid_x $i+1] - $x < $x - [lindex $grid_x $i]} { incr k }
        }
    }
    if {$i < 0 || $k < 1 || $k >= [llength $grid_x]} {
        error "x [um $x] um has no gcell boundary with gcells on both sides"
    }
    return $k
}

proc main {} {
    # Read the inputs
    foreach name {CROSS_DB CROSS_TABLE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    set database $::env(CROSS_DB)
    set halo_um [expr {[info exists ::env(CROSS_HALO)] && $::env(CROSS_HALO) ne "" ? $::env(CROSS_HALO) : 2.16}]
    if {![string is double -strict $halo_um] || $halo_um < 0} { error "CROSS_HALO $halo_um is no length in um" }
    if {![file isfile $database]} { error "no database at $database" }
    say "reading $database"
    if {[catch {read_db $database} message]} { error "cannot read $database: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$database holds no design" }
    set tech [ord::get_db_tech]
    set ::dbu_per_um [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $::dbu_per_um)}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set routed [regexp {^8_groute.*\.odb$} [file tail $database]]

    row "East-west crossings of the traceback columns"
    row ""
    row "database  $database"
    row "die       [um [$die dx]] x [um [$die dy]] um,\
        core x [um [$core xMin]]..[um [$core xMax]], y [um [$core yMin]]..[um [$core yMax]] um"
    row "halo      $halo_um um on each side of a column"

    # Check that the layout is placed
    set macros {}
    set unplaced_macros 0
    set unplaced_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![$inst isPlaced]} { incr unplaced_macros }
            if {[$master getName] eq "fakeram_32x46"} { lappend macros $inst }
        } elseif {![$inst isPlaced]} {
            incr unplaced_cells
        }
    }
    if {[llength $macros] == 0} { error "no fakeram_32x46 instance in $database" }
    if {$unplaced_macros} { error "$unplaced_macros macros are not placed in $database" }
    if {$unplaced_cells} { error "$unplaced_cells cells are not placed in $database" }

    # Group the macros into columns by the x of their lower-left corner
    set by_x [dict create]
    foreach inst $macros { dict lappend by_x [[$inst getBBox] xMin] $inst }
    set columns {}
    foreach x [lsort -integer [dict keys $by_x]] {
        set members [dict get $by_x $x]
        set x1 $x
        set y0 [$die yMax]
        set y1 0
        set over {}
        foreach inst $members {
            set box [$inst getBBox]
            set x1 [expr {max($x1, [$box xMax])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set y1 [expr {max($y1, [$box yMax])}]
            lappend over [list [$box yMin] [$box yMax]]
        }
        lappend columns [dict create members $members x0 $x x1 $x1 y0 $y0 y1 $y1 over $over \
            west [expr {$x - $halo}] east [expr {$x1 + $halo}]]
    }
    say "[llength $macros] fakeram_32x46 macros in [llength $columns] columns"
    row "columns   [llength $columns], the [llength $macros] fakeram_32x46 macros grouped by their lower-left x"
    row ""
    row "A column's span runs from its west macro edge less the halo to its east macro edge plus the halo;"
    row "its y range from its lowest macro's bottom to its highest macro's top. Pins count at their boxes' centres."
    row "Clock nets are counted apart and left out of the signal counts; supply nets are left out."
    row "Driver groups step back through buffers and inverters; any other non-register cell is \"comb\"."
    row "A track is free when no macro obstruction or pin, supply wire or via, or routing obstruction on its layer"
    row "overlaps the span closer to it than half the wire width plus a spacing. Tracks over the macros are those"
    row "within a macro's y range; the others in the core are beside."

    # Find the pins of each net
    # Each record holds the net, whether it is a clock and the box of its pin
    # centres.
    say "reading the pins of [llength [$block getNets]] nets"
    set records {}
    set record_of [dict create]
    set lost_ports {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            if {[llength [$bterm getBPins]] == 0} { lappend lost_ports [$bterm getName]; continue }
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        dict set record_of $net [llength $records]
        lappend records [list $net [is_clock $net] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
    if {[llength $lost_ports]} {
        error "[llength $lost_ports] ports have no pin shape, first [lindex $lost_ports 0]"
    }
    if {[llength $records] == 0} { error "no signal net with two pins or more" }

    # Find the horizontal layers from M2 to M7 and their tracks in the core
    set low [$tech findLayer M2]
    set high [$tech findLayer M7]
    if {$low eq "NULL" || $high eq "NULL"} { error "the technology has no layer M2 or M7" }
    set layers {}
    set tracks [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
        set level [$layer getRoutingLevel]
        if {$level < [$low getRoutingLevel] || $level > [$high getRoutingLevel]} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { error "no track grid on [$layer getName]" }
        set ys {}
        foreach y [lsort -integer -unique [$grid getGridY]] {
            if {$y >= [$core yMin] && $y <= [$core yMax]} { lappend ys $y }
        }
        if {[llength $ys] == 0} { error "no [$layer getName] track in the core" }
        lappend layers $layer
        dict set tracks [$layer getName] $ys
    }
    set names {}
    foreach layer $layers { lappend names [$layer getName] }
    foreach name {M2 M4 M6} {
        if {$name ni $names} { error "$name is not a horizontal routing layer with tracks" }
    }
    say "horizontal layers $names; collecting macro, supply and obstruction shapes"
    set shapes [fixed_shapes $block $names]

    # Read the global routes
    # Each column is cut by three gcell boundaries: just inside its span's west
    # and east ends, and at the middle of its macros. Each guide box one gcell
    # tall and several wide is a route along its row, which crosses a
    # boundary that it spans; a net counts once for each layer, boundary and
    # row. The gcell grid holds the capacity of the edge between the two
    # gcells at a boundary, and its usage, which counts the routes over the
    # edge and the tracks that fixed shapes close.
    if {$routed} {
        set gcells [$block getGCellGrid]
        if {$gcells eq "NULL"} {
            set routed_error "$database has no gcell grid"
        } else {
            set grid_x [$gcells getGridX]
            set grid_y [$gcells getGridY]
            set routed_error ""
            if {[llength $grid_x] < 2 || [llength $grid_y] < 2} { set routed_error "the gcell grid is empty" }
        }
        set boundaries {}
        if {$routed_error eq ""} {
            foreach column $columns {
                dict with column {}
                set lines [list west $west middle [expr {($x0 + $x1) / 2}] east $east]
                foreach {side x} $lines {
                    if {[catch {boundary_at $grid_x $x $side} k]} {
                        set routed_error $k
                        break
                    }
                    lappend boundaries $k
                }
                if {$routed_error eq "" && [lindex $boundaries end-2] >= [lindex $boundaries end]} {
                    set routed_error "the span x [um $west]..[um $east] um holds fewer than two gcell boundaries"
                }
            }
        }
        if {$routed_error eq ""} {
            say "reading the route guides"
            set horizontal [dict create]
            foreach layer $layers { dict set horizontal $layer [$layer getName] }
            set crossings [dict create]
            set net_edges [dict create]
            set lines {}
            foreach k [lsort -unique -integer $boundaries] { lappend lines $k [lindex $grid_x $k] }
            set guided 0
            set patches 0
            set stray 0
            foreach net [$block getNets] {
                set guides [$net getGuides]
                if {[llength $guides] == 0} continue
                incr guided
                set seen [dict create]
                foreach guide $guides {
                    set box [$guide getBox]
                    set x0 [$box xMin]
                    set x1 [$box xMax]
                    set crossed {}
                    foreach {k x} $lines {
                        if {$x0 < $x && $x1 > $x} { lappend crossed $k }
                    }
                    if {[llength $crossed] == 0} continue
                    set layer [$guide getLayer]
                    if {![dict exists $horizontal $layer]} {
                        incr stray
                        continue
                    }
                    set row0 [$gcells getYIdx [$box yMin]]
                    set row1 [$gcells getYIdx [expr {[$box yMax] - 1}]]
                    if {$row1 != $row0} { incr patches }
                    foreach k $crossed {
                        dict set net_edges $net $k 1
                        for {set j $row0} {$j <= $row1} {incr j} {
                            dict set seen "[dict get $horizontal $layer] $k $j" 1
                        }
                    }
                }
                foreach key [dict keys $seen] { dict incr crossings $key }
            }
            if {$guided == 0} { set routed_error "no net of $database has route guides" }
            if {$patches} {
                set routed_error "$patches guide boxes on horizontal layers span several gcell rows and a boundary"
            }
            if {$stray} {
                set routed_error "$stray guide boxes on other layers than [join $names {, }] run across a column's boundary"
            }
            say "$guided nets with guides"
        }
    }

    # Report each column
    set number 0
    foreach column $columns {
        incr number
        dict with column {}
        set span_um "[um $west]..[um $east]"
        row ""
        row [string repeat - 100]
        row "Column $number: [llength $members] macros, x [um $x0]..[um $x1] um, y [um $y0]..[um $y1] um,\
            span x $span_um um ([um [expr {$east - $west}]] um wide)"
        row "  members: [join [lsort [lmap inst $members {string map {\\ ""} [$inst getName]}]] {, }]"

        # Demand from placement
        set across 0
        set blocked_nets {}
        set clock_across 0
        set clock_blocked 0
        foreach record $records {
            lassign $record net clock nx0 nx1 ny0 ny1
            if {$nx0 >= $west || $nx1 <= $east} continue
            set inside [expr {$ny0 <= $y1 && $ny1 >= $y0}]
            if {$clock} {
                incr clock_across
                incr clock_blocked $inside
            } else {
                incr across
                if {$inside} { lappend blocked_nets $net }
            }
        }
        # Nets from beyond the far side of a macro to its own pins
        # They cross the macro too, though their pins do not lie on both sides.
        set to_pins [dict create]
        foreach inst $members {
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $record_of $net]} continue
                lassign [lindex $records [dict get $record_of $net]] - clock nx0 nx1
                if {$clock || ($nx0 < $west && $nx1 > $east)} continue
                set pin [$iterm getBBox]
                set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
                if {($px >= $centre && $nx0 < $west) || ($px < $centre && $nx1 > $east)} { dict set to_pins $net 1 }
            }
        }
        set groups [dict create]
        foreach net $blocked_nets { dict incr groups [driver_group $net] }
        row ""
        row "  Demand from placement"
        row [format "    %-62s %6d" "signal nets with pins both west and east of the span" $across]
        row [format "    %-62s %6d" "of them with pins overlapping the column's y range" [llength $blocked_nets]]
        row [format "    %-62s %6d" "clock nets with pins both west and east of the span" $clock_across]
        row [format "    %-62s %6d" "of them with pins overlapping the column's y range" $clock_blocked]
        row [format "    %-62s %6d" "signal nets from beyond a macro's far side to its own pins" [dict size $to_pins]]
        row "    largest driver groups of the signal nets overlapping the y range:"
        set shown 0
        foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
            if {[incr shown] > 10} break
            row [format "      %6d  %s" $count $group]
        }
        if {$shown == 0} { row "      none" }
        say "column $number, span x $span_um um: $across signal nets across,\
            [llength $blocked_nets] within its y range, $clock_across clock nets across,\
            nets to the macros' own pins from their far side [dict size $to_pins]"

        # Supply of free tracks
        row ""
        row "  Supply: horizontal tracks in the core, and those free along the whole span, with the layer's minimum"
        row "  spacing to each shape and with the spacing that the layer's table gives for the shape's width"
        row [format "    %-6s %6s %7s | %-34s | %-34s" layer pitch tracks "minimum spacing: free, over/beside" \
            "spacing by width: free, over/beside"]
        set free [dict create]
        foreach layer $layers {
            set name [$layer getName]
            set counts [free_tracks $layer [dict get $tracks $name] [dict get $shapes $name] $west $east $over]
            dict set free $name $counts
            set cells {}
            foreach rule {min table} {
                lappend cells [format "%5d, %4d of %4d / %4d of %4d" \
                    [expr {[dict get $counts ${rule}_over] + [dict get $counts ${rule}_beside]}] \
                    [dict get $counts ${rule}_over] [dict get $counts over] \
                    [dict get $counts ${rule}_beside] [dict get $counts beside]]
            }
            row [format "    %-6s %6s %7d | %-34s | %-34s" $name [um [$layer getPitch]] \
                [expr {[dict get $counts over] + [dict get $counts beside]}] {*}$cells]
        }
        set budget {}
        foreach rule {min table} {
            set rule_over 0
            set rule_beside 0
            foreach name {M4 M6} {
                incr rule_over [dict get $free $name ${rule}_over]
                incr rule_beside [dict get $free $name ${rule}_beside]
            }
            dict set budget $rule [list [expr {$rule_over + $rule_beside}] $rule_over $rule_beside]
        }
        set m2 [dict get $free M2]
        foreach {label rule} {"minimum spacing" min "spacing by width" table} {
            lassign [dict get $budget $rule] total rule_over rule_beside
            row [format "    M4 and M6 free, the plan's budget, %-17s %5d (%d over the macros, %d beside)" \
                "$label:" $total $rule_over $rule_beside]
        }
        foreach {label rule} {"minimum spacing" min "spacing by width" table} {
            row [format "    M2 free, mostly cell pins and rails, %-17s %5d (%d over the macros, %d beside)" \
                "$label:" [expr {[dict get $m2 ${rule}_over] + [dict get $m2 ${rule}_beside]}] \
                [dict get $m2 ${rule}_over] [dict get $m2 ${rule}_beside]]
        }
        lassign [dict get $budget min] total rule_over rule_beside
        lassign [dict get $budget table] table_total
        say "column $number: M4+M6 free $total ($rule_over over the macros, $rule_beside beside;\
            $table_total by width spacing), M2 free [expr {[dict get $m2 min_over] + [dict get $m2 min_beside]}]"

        # Global-route usage at the span's edges
        row ""
        if {!$routed} {
            row "  Global-route usage: not applicable, [file tail $database] is not a global-route checkpoint\
                (8_groute.odb)"
            continue
        }
        if {$routed_error ne ""} {
            fail "global-route usage: $routed_error"
            continue
        }
        row "  Global-route usage at the gcell boundaries just inside the span's ends and at the macros' middle,"
        row "  in gcell rows that overlap the core (routes: guides across the boundary; capacity: the gcell grid's;"
        row "  blocked: the grid's usage less those routes; free: capacity less usage)"
        row [format "    %-6s %-6s %8s | %-29s | %-29s | %-29s" layer line "x um" "all rows: routes/cap/blocked" \
            "rows over the column" "rows beside"]
        set disagree 0
        set column_lines [list west [boundary_at $grid_x $west west] \
            middle [boundary_at $grid_x [expr {($x0 + $x1) / 2}] middle] east [boundary_at $grid_x $east east]]
        foreach layer $layers {
            set name [$layer getName]
            foreach {side k} $column_lines {
                set sums [dict create]
                foreach part {all over beside} {
                    foreach item {routes capacity usage} { dict set sums $part $item 0 }
                }
                for {set j 0} {$j < [llength $grid_y]} {incr j} {
                    set row_y0 [lindex $grid_y $j]
                    set row_y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y $j+1] : [$die yMax]}]
                    if {$row_y1 <= [$core yMin] || $row_y0 >= [$core yMax]} continue
                    set part [expr {$row_y0 < $y1 && $row_y1 > $y0 ? "over" : "beside"}]
                    set key "$name $k $j"
                    set routes [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
                    set capacity [expr {round([$gcells getCapacity $layer [expr {$k - 1}] $j])}]
                    set usage [expr {round([$gcells getUsage $layer [expr {$k - 1}] $j])}]
                    if {$usage < $routes} { incr disagree }
                    foreach key [list all $part] {
                        dict set sums $key routes [expr {[dict get $sums $key routes] + $routes}]
                        dict set sums $key capacity [expr {[dict get $sums $key capacity] + $capacity}]
                        dict set sums $key usage [expr {[dict get $sums $key usage] + $usage}]
                    }
                }
                set cells {}
                foreach part {all over beside} {
                    dict with sums $part {}
                    lappend cells [format "%5d/%5d/%5d free %5d" $routes $capacity [expr {$usage - $routes}] \
                        [expr {$capacity - $usage}]]
                }
                row [format "    %-6s %-6s %8s | %-29s | %-29s | %-29s" $name $side [um [lindex $grid_x $k]] {*}$cells]
                dict set used $name $side [dict get $sums all routes]
            }
        }
        set through_signal 0
        set through_clock 0
        set west_line [dict get $column_lines west]
        set east_line [dict get $column_lines east]
        dict for {net net_lines} $net_edges {
            if {![dict exists $net_lines $west_line] || ![dict exists $net_lines $east_line]} continue
            if {[is_clock $net]} { incr through_clock } else { incr through_signal }
        }
        row "    nets whose routes cross both the west and the east boundary: $through_signal signal, $through_clock clock"
        if {$disagree} {
            fail "global-route usage: at $disagree gcell edges the grid's usage is below the routes that the guides count"
            continue
        }
        set summary {}
        foreach layer $layers {
            set name [$layer getName]
            lappend summary "$name [join [lmap side {west middle east} {dict get $used $name $side}] /]"
        }
        say "column $number global routes at west/middle/east: [join $summary {, }];\
            $through_signal signal nets cross both ends"
    }
}

if {[catch {main} message]} { fail $message }
finish
