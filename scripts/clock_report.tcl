# Clock insertion and skew at one corner

set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set table_file $::env(CLOCK_TABLE)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(CLOCK_SDC)

set insertion_limit 350.0
set skew_limit 80.0
set port_limit $::env(CLOCK_PORT_LIMIT)

set clock_ports {
    clk_det {
        inputs {smp_valid smp_data[*] smp_first smp_last apr_valid apr_llr[*] ext_ready}
        outputs {smp_ready apr_ready ext_valid ext_bit[*] ext_llr[*] ext_first ext_last}
    }
    clk_cfg {
        inputs {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
        outputs {cfg_rdata[*] cfg_ack}
    }
}

set table [open $table_file w]
proc say {text} {
    puts "clock_report: $text"
    puts $::table $text
}
proc stop {text} {
    say "$::corner: FAIL $text"
    close $::table
    exit 1
}

# Read the layout
if {![file exists $def_file]} { stop "no DEF $def_file" }
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef] {
    read_lef $platform/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]

# Walk each clock network down from its port
# Buffers, inverters and clock gates form the tree; any other cell input on
# the network is a sink. A sink on the port's own net means no tree was built.
set tree_cell {^(BUF|INV|CKINV|HB|ICG)}
foreach clock [dict keys $clock_ports] {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "no clock port $clock" }
    set nets [list [$bterm getNet]]
    set level 0
    set buffers 0
    set levels {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp $tree_cell [[$inst getMaster] getName]]} {
                    if {![string match ICG* [[$inst getMaster] getName]]} { incr buffers }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    dict incr levels $level
                }
            }
        }
        set nets $next
        incr level
        if {$level > 64} { stop "$clock network is deeper than 64 levels" }
    }
    if {[dict exists $levels 0] || $buffers == 0} {
        set on_port [expr {[dict exists $levels 0] ? [dict get $levels 0] : 0}]
        stop "no clock tree: $clock drives $on_port sinks from its port, through $buffers buffers"
    }
    dict set tree $clock levels "[tcl::mathfunc::min {*}[dict keys $levels]]-[tcl::mathfunc::max {*}[dict keys $levels]]"
    dict set tree $clock buffers $buffers
}

# Read the corner's libraries
# The SRAMs have a typical view only, which serves every corner.
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file

# Read the parasitics, or estimate them from placement
# A SPEF older than the DEF belongs to an earlier layout and is not used.
if {[file exists $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} else {
    source $platform/setRC.tcl
    # A stage before routing is measured with the clock wires on the layer
    # that the flow estimates them on, where CLOCK_ESTIMATE_LAYER names it.
    if {[info exists ::env(CLOCK_ESTIMATE_LAYER)] && $::env(CLOCK_ESTIMATE_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
    }
    estimate_parasitics -placement
    set reason [expr {[file exists $spef_file] ? "$spef_file is older than the DEF" : "no $spef_file"}]
    set parasitics "estimated from placement, $reason"
}

# Measure the rising clock edge at every register and macro clock pin
say "$corner corner, $def_file, parasitics $parasitics"
say [format "%-8s %6s %7s %7s %8s %8s %8s %7s %6s %8s  %s" \
    clock sinks buffers levels "latest" "mean" earliest skew "ports" "port off" result]
set failed 0
foreach clock [dict keys $clock_ports] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    if {[dict size $arrivals] == 0} { stop "no registers on $clock" }
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set skew [expr {$latest - $earliest}]

    # Compare the port registers with the mean
    set port_cells [concat \
        [get_fanout -from [get_ports [dict get $clock_ports $clock inputs]] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports [dict get $clock_ports $clock outputs]] -startpoints_only -only_cells]]
    set port_registers 0
    set port_offset 0.0
    foreach name [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] {
        if {![dict exists $arrivals $name]} continue
        incr port_registers
        set port_offset [expr {max($port_offset, abs([dict get $arrivals $name] - $mean))}]
    }
    if {$port_registers == 0} { stop "no port registers found on $clock" }

    set misses {}
    if {$latest > $insertion_limit} { lappend misses insertion }
    if {$skew > $skew_limit} { lappend misses skew }
    if {[llength $misses]} { incr failed }
    say [format "%-8s %6d %7d %7s %8.1f %8.1f %8.1f %7.1f %6d %8.1f  %s" $clock [dict size $arrivals] \
        [dict get $tree $clock buffers] [dict get $tree $clock levels] $latest $mean $earliest $skew \
        $port_registers $port_offset [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]]
}

# The port registers' offset is judged by sign-off's clock check and only shown here.
say "targets: latest arrival <= $insertion_limit ps, skew <= $skew_limit ps; port offset shown against $port_limit ps"
close $table
exit [expr {$failed > 0}]
