# Floorplan and scan check

set database $::env(CHECK_DB)
set failures 0

# Print and count one result
proc result {ok text} {
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr ::failures
    }
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Read the checkpoint
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Check the outline
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - 2) <= 0.01}] [format "outline %.3f x %.3f um, aspect %.3f (2:1)" $die_width $die_height $aspect]

# Check utilization at the floorplan
# Cells and macros of the synthesized netlist over the core, before taps.
if {[file tail $database] eq "1_floorplan.odb"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    set want [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 46}]
    result [expr {abs($utilization - $want) <= 1}] [format "utilization %.1f%% at the floorplan (%s +- 1)" $utilization $want]
    exit [expr {$failures > 0}]
}

# Check the macro keep-outs
# No cell but the end caps and taps that bound the cut rows may come within
# 2 um of a macro.
set keepout 2.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
        set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
        if {[microns [expr {max($gap_x, $gap_y)}]] < $keepout - 1e-6} {
            lappend intruders "[$inst getName] by [$macro getName]"
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] "keep-out of $keepout um around [llength $macros] macros ([llength $intruders] cells inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"

# Check the traceback columns
# Two columns of six, the west one mirrored (MY) and the east one not (R0),
# each with its signal pins on the edge that faces the channel.
# The columns are told apart by the middle of the twelve macros, which is the
# channel's centre wherever the group stands.
set middle 0.0
set count 0
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_32x46"} continue
    set box [$macro getBBox]
    set middle [expr {$middle + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
}
set centre [expr {$count ? $middle / $count : [microns [$die xMin]] + $die_width / 2}]
set columns [dict create west {} east {}]
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_32x46"} continue
    set box [$macro getBBox]
    set side [expr {[microns [$box xMax]] <= $centre ? "west" : "east"}]
    dict lappend columns $side $macro
}
foreach {side orient} {west MY east R0} {
    set column [dict get $columns $side]
    set wrong {}
    set x_values {}
    foreach macro $column {
        set box [$macro getBBox]
        lappend x_values [$box xMin]
        set facing [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
        set on_edge 1
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] > $facing || [$pin xMax] < $facing} { set on_edge 0 }
        }
        if {[$macro getOrient] ne $orient || !$on_edge} { lappend wrong [$macro getName] }
    }
    set aligned [expr {[llength [lsort -unique $x_values]] <= 1}]
    result [expr {[llength $column] == 6 && $aligned && [llength $wrong] == 0}] \
        "$side column: [llength $column] macros, [expr {$aligned ? "aligned" : "not aligned"}], $orient with pins to the channel ([llength $wrong] wrong)"
}

# Check the delay macros at the north-east
set wrong 0
set count 0
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram7_64x28"} continue
    incr count
    set box [$macro getBBox]
    if {[microns [$box xMin]] < $centre || [microns [$box yMin]] < $die_height / 2 || [$macro getOrient] ne "R0"} { incr wrong }
}
result [expr {$count == 4 && $wrong == 0}] "delay macros: $count in the north-east quarter, R0 ($wrong wrong)"

# Check the pin sides
# Each port must lie on its edge; the clock and reset of the detector sit at
# the west end of the south edge.
set sides {
    clk_det bottom rst_det_n bottom smp_* left apr_* right ext_* right
    clk_cfg bottom rst_cfg_n bottom cfg_* bottom scan_* bottom
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signal_ports
    set name [$bterm getName]
    set want ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set want $edge; break }
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [lindex [lsort -real -index 1 [list \
        [list left $x] [list right [expr {$die_width - $x}]] \
        [list bottom $y] [list top [expr {$die_height - $y}]]]] 0 0]
    if {$edge ne $want} {
        lappend misplaced "$name on $edge, not $want"
    } elseif {$name in {clk_det rst_det_n} && $x > 0.1 * $die_width} {
        lappend misplaced "$name at x = $x um, not at the west end"
    }
}
result [expr {[llength $misplaced] == 0}] "pin sides: $signal_ports ports ([llength $misplaced] wrong[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}])"

# Check the routing layers
# Signal pins and the layer settings must stay on M1 to M7.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
result [expr {[llength $high] == 0 && $max_layer > 0 && $max_layer <= $top_level}] \
    "routing layers: highest signal layer level $max_layer, pins above M7: [llength $high]"

# Check the scan chains
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], within one
# clock, never ending on a synchronizer's first stage; every scan flop is on
# exactly one chain.

# Find the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace a flop's clock back to its port
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set pin [$cell findITerm $input]
        if {$pin eq "NULL"} { return "" }
        set net [$pin getNet]
    }
    return ""
}

# Walk each chain back from its scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chain_faults {}
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        if {$length > $scan_flops} {
            lappend chain_faults "chain $k loops"
            break
        }
        if {[$block findBTerm "scan_in\[$k\]"] in [$net getBTerms]} break
        set driver [driver_of $net]
        # Step back over buffers and inverters that repair put on the chain
        if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            lappend chain_faults "chain $k broken after $length flops"
            break
        }
        set flop [$driver getInst]
        if {$last eq ""} { set last [$flop getName] }
        dict set clocks [clock_source $flop] 1
        incr length
        set net [[$flop findITerm SI] getNet]
    }
    incr chained $length
    if {[string match *stage1_q* $last]} { lappend chain_faults "chain $k ends on $last" }
    if {[dict size $clocks] != 1} { lappend chain_faults "chain $k spans clocks [dict keys $clocks]" }
    set want [expr {$k < 7 ? "clk_det" : "clk_cfg"}]
    if {[dict keys $clocks] ne $want} { lappend chain_faults "chain $k is clocked by [dict keys $clocks], not $want" }
    puts "check_floorplan: chain $k, $length flops on [dict keys $clocks]"
}
if {$chained != $scan_flops} { lappend chain_faults "$chained of $scan_flops scan flops are on a chain" }
result [expr {[llength $chain_faults] == 0}] "scan chains: 8 chains, $chained flops[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
