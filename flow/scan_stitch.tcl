# Scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops up the west half of their strip and down the east half, so that
# a chain starts and ends near the south edge, where its ports are
proc serpentine {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

# Move a synchronizer's first stage away from the end of a chain; its output
# may be metastable and must not reach scan_out
proc clear_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {![string match *stage1_q* [[lindex $chain $i 0] getName]]} break
    }
    if {$i == $last} { return $chain }
    if {$i == 0} { error "scan_stitch: chain holds only synchronizer first stages" }
    set keep [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $keep]]
}

# Connect a chain between its ports
proc stitch {chain index} {
    set block [ord::get_db_block]
    set in_net [port_net "scan_in\[$index\]"]
    set previous $in_net
    foreach entry $chain {
        set flop [lindex $entry 0]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous

    # Rename the port's old net, which the RTL tied low, so that no other net
    # keeps the port's name
    if {$old ne "NULL"} { $old rename "scan_out_${index}_unused" }
}

# Sort the scan flops by clock domain
# Chains 0 to 6 take the clk_det flops and chain 7 the clk_cfg flops, so that
# no chain crosses between the asynchronous clocks.
set domains [dict create clk_det {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not clk_det or clk_cfg"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut the clk_det flops into seven strips of equal count, west to east
set det_flops [lsort -real -index 1 [dict get $domains clk_det]]
set count [llength $det_flops]
if {$count < 7} { error "scan_stitch: only $count clk_det flops" }
set chains {}
for {set k 0} {$k < 7} {incr k} {
    set first [expr {$k * $count / 7}]
    set last [expr {($k + 1) * $count / 7 - 1}]
    lappend chains [clear_chain_end [serpentine [lrange $det_flops $first $last]]]
}
if {[llength [dict get $domains clk_cfg]] == 0} { error "scan_stitch: no clk_cfg flops" }
lappend chains [clear_chain_end [serpentine [dict get $domains clk_cfg]]]

# Stitch the chains and drop the ties they replace
for {set k 0} {$k < 8} {incr k} {
    stitch [lindex $chains $k] $k
    puts "scan_stitch: chain $k, [llength [lindex $chains $k]] flops"
}
remove_idle_drivers
