# Spare cell report

set database $::env(SPARE_DB)
set damage [expr {[info exists ::env(SPARE_DAMAGE)] ? $::env(SPARE_DAMAGE) : ""}]
set reach_limit 15.0
set keep_out 2.16
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "spare_report: pass  $text"
    } else {
        puts "spare_report: FAIL  $text"
        incr ::failures
    }
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Read the database
read_db $database
set block [ord::get_db_block]
puts "spare_report: $database"

# Damage a copy in memory when asked, to see the report fail
if {$damage eq "drop_group"} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {[string match spare_g07_* [$inst getName]]} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
            }
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "spare_report: damage: removed the $dropped cells of group spare_g07"
} elseif {$damage ne ""} {
    error "spare_report: unknown damage '$damage'"
}

# Collect the spares by group and kind
set kinds {nand2 nor2 and2 inv0 inv1 aoi22 oai22 ao22 buf flop tie}
set groups [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> number kind]} continue
    if {$kind ni $kinds} {
        result 0 "[$inst getName] is no known spare kind"
        continue
    }
    dict set groups $number $kind $inst
    dict incr masters [[$inst getMaster] getName]
}
result [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups found"

# Count by cell type
set total 0
dict for {master count} $masters {
    puts [format "spare_report: %-24s %4d" $master $count]
    incr total $count
}
puts "spare_report: $total spare and tie cells among [llength [$block getInsts]] instances, fill and taps included"

# Check each group is complete and each spare free
# A combinational spare is free while every input is on its group's tie-low
# net and its output drives nothing; the flop, while D is on that net.
# Trace a net back through buffers and inverter pairs to its port
proc buffered_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inversions % 2 ? "" : [$bterm getName]}] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} { return "" }
        if {$kind eq "INV"} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set incomplete {}
set used {}
set untouchable {}
set regions [dict create]
dict for {number members} $groups {
    set missing {}
    foreach kind $kinds {
        if {![dict exists $members $kind]} { lappend missing $kind }
    }
    if {[llength $missing]} { lappend incomplete "g$number lacks $missing" ; continue }
    set tie [dict get $members tie]
    set low [[$tie findITerm L] getNet]
    set region [odb::dbStringProperty_find $tie region]
    dict lappend regions [expr {$region eq "NULL" ? "unknown" : [$region getValue]}] g$number
    foreach kind $kinds {
        set inst [dict get $members $kind]
        if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend untouchable [$inst getName] }
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$kind eq "flop"} {
                if {$pin eq "D" && $net ne $low} { lappend used [$inst getName] }
                if {$pin eq "SE" && [buffered_port $net] ne "scan_en"} { lappend used "[$inst getName] (SE)" }
            } elseif {[$iterm isInputSignal] && $net ne $low} {
                lappend used [$inst getName]
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend used [$inst getName]
            }
        }
    }
}
result [expr {[llength $incomplete] == 0}] "every group holds [llength $kinds] cells[expr {[llength $incomplete] ? ": [join $incomplete {, }]" : ""}]"
result [expr {[llength $untouchable] == 0}] "combinational spares and ties are dont_touch[expr {[llength $untouchable] ? ": not [lrange $untouchable 0 4]" : ""}]"
set used [lsort -unique $used]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    puts "spare_report: [llength $used] spares in use: $used"
} else {
    result [expr {[llength $used] == 0}] "every spare is free[expr {[llength $used] ? ": [llength $used] in use, [lrange $used 0 4]" : ""}]"
}

# Groups by region
dict for {region members} $regions {
    puts [format "spare_report: region %-8s %2d groups: %s" $region [llength $members] [join $members " "]]
}

# Trace each spare flop's clock to its port
# No clock gate may stand on the way: the flop must run every cycle.
proc clock_root {iterm} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gates] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return [list "" $gates] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list "" $gates]
        }
    }
    return [list "" $gates]
}
set gated {}
set clocks [dict create]
dict for {number members} $groups {
    if {![dict exists $members flop]} continue
    set flop [dict get $members flop]
    lassign [clock_root [$flop findITerm CLK]] port gates
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict incr clocks $port
    if {[llength $gates] || $port ni {clk_det clk_cfg}} { lappend gated "[$flop getName] ($port via $gates)" }
    puts "spare_report: [$flop getName] clock $port, leaf net $leaf[expr {[llength $gates] ? ", gated by $gates" : ""}]"
}
result [expr {[llength $gated] == 0}] "spare flops on ungated clock trees: [dict get $clocks clk_det] on clk_det, [expr {[dict exists $clocks clk_cfg] ? [dict get $clocks clk_cfg] : 0}] on clk_cfg[expr {[llength $gated] ? "; gated: $gated" : ""}]"

# Sample the standard-cell area every micron
set core [$block getCoreArea]
set core_xl [microns [$core xMin]]
set core_yl [microns [$core yMin]]
set core_xh [microns [$core xMax]]
set core_yh [microns [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
        [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
}
set samples {}
for {set x [expr {$core_xl + 0.5}]} {$x < $core_xh} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$core_yl + 0.5}]} {$y < $core_yh} {set y [expr {$y + 1.0}]} {
        set inside 0
        foreach box $macro_boxes {
            lassign $box bxl byl bxh byh
            if {$x > $bxl && $x < $bxh && $y > $byl && $y < $byh} { set inside 1; break }
        }
        if {!$inside} { lappend samples [list $x $y] }
    }
}
puts "spare_report: [llength $samples] sample points of the standard-cell area"

# Measure the reach of each kind
# The farthest sample point from the nearest spare of a kind, cell centres.
foreach kind $kinds {
    set places {}
    dict for {number members} $groups {
        if {![dict exists $members $kind]} continue
        set box [[dict get $members $kind] getBBox]
        lappend places [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set worst 0.0
    set worst_point {}
    foreach point $samples {
        lassign $point sx sy
        set nearest 1e9
        foreach place $places {
            set distance [expr {hypot([lindex $place 0] - $sx, [lindex $place 1] - $sy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    result [expr {$worst <= $reach_limit}] [format "%-5s %3d placed, farthest point %.1f um away at (%.1f, %.1f), limit %.1f" \
        $kind [llength $places] $worst {*}$worst_point $reach_limit]
}

# Summarize
if {$failures} {
    puts "spare_report: FAIL, $failures checks failed"
    exit 1
}
puts "spare_report: PASS"
