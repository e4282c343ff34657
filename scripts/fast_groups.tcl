# Failing setup endpoints of the 1.0 GHz grade, grouped by unit

# Read the inputs from the environment
foreach name {GROUPS_DEF GROUPS_SPEF GROUPS_SDC GROUPS_TABLE GROUPS_PATHS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fast_groups: FAIL $name is not set"
        exit 1
    }
}
set def_file $::env(GROUPS_DEF)
set spef_file $::env(GROUPS_SPEF)
set sdc_file $::env(GROUPS_SDC)
set table_file $::env(GROUPS_TABLE)
set paths_file $::env(GROUPS_PATHS)
set platform $::env(PLATFORM_DIR)

# Name the families by start cells and end pins
# An endpoint joins the first family whose start and end patterns both match
# its worst path. Every other endpoint joins a row of its units: the first
# three levels of the start and end register names above the register itself.
set families {
    error_monitor {u_back.u_monitor.capture_bits_q*}
                  {u_back.u_monitor.error_q*/D}
    error_taps    {u_back.u_monitor.capture_taps_q* u_back.u_monitor.capture_sample_q*}
                  {u_back.u_monitor.error_q*/D}
    error_energy  {u_back.u_monitor.*}
                  {u_back.u_monitor.energy_q*/D}
    branch_error0 {u_front.u_metrics.table_select_q*}
                  {u_front.u_metrics.u_error0.magnitude_q*/D}
    branch_error1 {u_front.u_metrics.table_select_q*}
                  {u_front.u_metrics.u_error1.magnitude_q*/D}
    branch_shift0 {u_front.u_metrics.copy_q*}
                  {u_front.u_metrics.u_error0.magnitude_q*/D}
    branch_shift1 {u_front.u_metrics.copy_q*}
                  {u_front.u_metrics.u_error1.magnitude_q*/D}
    acs_recursion {u_front.u_acs.g_state*.u_state.*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    acs_restart   {u_front.u_metrics.bm_restart_q*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    acs_record    {u_front.u_acs.g_state*.u_state.*}
                  {u_front.u_acs.dw_records_q*/D}
    acs_best      {u_front.u_acs.g_state*.u_state.*}
                  {u_front.u_acs.u_best.*/D}
    llr_address   {u_back.u_reorder.ascending_q* u_back.u_reorder.time_q*}
                  {u_back.u_output.fifo_q*/D}
}

# The share of SLVT cells allowed in the design
set slvt_cap 0.32
# More paths than this would mean the search was cut short
set path_limit 200000

# Open the table and the path report
file mkdir [file dirname $table_file] [file dirname $paths_file]
set table [open $table_file w]
set paths [open $paths_file w]
proc say {text} {
    puts "fast_groups: $text"
    puts $::table $text
}
proc stop {text} {
    say "FAIL $text"
    close $::table
    catch { close $::paths }
    exit 1
}

# Read the layout
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} { stop "no file $file" }
}
if {[file mtime $spef_file] < [file mtime $def_file]} {
    stop "$spef_file is older than $def_file and belongs to an earlier layout"
}
puts "fast_groups: reading $def_file"
if {[file extension $def_file] eq ".odb"} {
    read_db $def_file
} else {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef] {
        read_lef $platform/lef/$lef
    }
    read_def $def_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$def_file gave no design" }

# Check every pattern against the netlist
foreach {name from to} $families {
    foreach pattern $from {
        if {[llength [get_cells -quiet $pattern]] == 0} { stop "family $name: $pattern matches nothing" }
    }
    foreach pattern $to {
        if {[llength [get_pins -quiet $pattern]] == 0} { stop "family $name: $pattern matches nothing" }
    }
}

# Read the slow corner's libraries
# The SRAMs have a typical view only, which serves every corner.
puts "fast_groups: reading the SS libraries"
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt SS]
    }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# Read the parasitics, then the grade's functional constraints
# The parasitics go first, so that the port budgets count from the clock
# arrival on the extracted wires.
puts "fast_groups: reading $spef_file"
read_spef $spef_file
puts "fast_groups: reading $sdc_file"
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $sdc_file
set clock [get_clocks -quiet clk_det]
if {[llength $clock] == 0} { stop "$sdc_file defines no clk_det" }
set period [format %.0f [get_property $clock period]]
puts "fast_groups: clk_det period $period ps"

# Check that every driver with a load has parasitics
# Unused input ports and dangling carry outputs have no net to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr bare
    set split [string last / $name]
    if {$split < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 $split-1]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $split+1 end]]}]
    }
    if {$term eq "NULL"} { stop "the timer names a driver $name that the layout does not have" }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    incr loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    if {$loads > 0} { lappend loaded $name }
}
if {[llength $loaded] > 0} {
    stop "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}
puts "fast_groups: parasitics on every loaded driver; $bare drivers without a load have none"

# Name a pin by its register or port
proc short_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    regsub {\$_[A-Z0-9_]+_$} [get_full_name [$pin instance]] {} name
    return $name
}

# Give the unit of a register: up to three levels above the register itself
# A port is its own unit. A register at the top has none and stays ungrouped.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set levels [split [short_name $pin] .]
    if {[llength $levels] < 2} { return "" }
    regsub -all {\[[0-9]+\]} [join [lrange $levels 0 [expr {min(2, [llength $levels] - 2)}]] .] {[*]} unit
    return $unit
}

# Give the threshold of a cell by its master
proc threshold {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        return [dict get {SL SLVT L LVT R RVT} $flavour]
    }
    return other
}

# Find every endpoint that fails setup
puts "fast_groups: finding the failing setup endpoints"
# The timer's own totals come first: a later search frees the paths found.
set worst_design [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {![string is double -strict $worst_design] || abs($worst_design) > 1e6} { stop "the design has no constrained path" }
set sta_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
if {[llength $ends] >= $path_limit} { stop "$path_limit paths or more; the search was cut short" }

# Keep the worst path to each endpoint, only those with negative slack
# Each path is copied out at once as its pins and arrivals: any later query
# of the timer may free the paths found.
set by_endpoint {}
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        stop "no slack at [get_full_name [get_property $end endpoint]]"
    }
    if {$slack >= 0} continue
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $by_endpoint $endpoint] || $slack < [dict get $by_endpoint $endpoint slack]} {
        dict set by_endpoint $endpoint [dict create slack $slack start [get_property $end startpoint] \
            end [get_property $end endpoint] \
            points [lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }]]
    }
}
unset ends
if {[dict size $by_endpoint] == 0} {
    stop "no endpoint fails setup at clk_det $period ps (worst slack [format %+.1f $worst_design] ps): nothing to group"
}
puts "fast_groups: [dict size $by_endpoint] endpoints fail setup"

# Put each endpoint in its family, else in the row of its units
set rows {}
set ungrouped {}
dict for {endpoint path} $by_endpoint {
    set start [dict get $path start]
    set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    set row ""
    foreach {name from to} $families {
        set from_match 0
        foreach pattern $from { if {[string match $pattern $start_name]} { set from_match 1 } }
        set to_match 0
        foreach pattern $to { if {[string match $pattern $endpoint]} { set to_match 1 } }
        if {$from_match && $to_match} { set row $name; break }
    }
    if {$row eq ""} {
        set start_unit [unit_of $start]
        set end_unit [unit_of [dict get $path end]]
        if {$start_unit eq "" || $end_unit eq ""} {
            lappend ungrouped "[short_name $start] -> $endpoint"
            continue
        }
        set row "$start_unit -> $end_unit"
    }
    dict lappend rows $row $endpoint
}
if {[llength $ungrouped] > 0} { stop "[llength $ungrouped] endpoints in no group, first [lindex $ungrouped 0]" }
foreach {name from to} $families {
    if {![dict exists $rows $name]} { dict set rows $name {} }
}

# Split a path into cell and wire delay from the launching clock pin
# A hop between two pins of one cell is cell delay, a hop between cells is
# wire delay. A register's launch counts from its clock pin's late arrival.
# The cell delay is also summed by threshold, and the wire capacitance of
# the nets driven along the path is set against their whole load, since a
# long wire shows in its driver's delay more than in its own.
proc path_delays {path} {
    set points [dict get $path points]
    lassign [lindex $points 0] first first_arrival
    set by_threshold [dict create LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
    set wire 0.0
    if {![$first is_top_level_port]} {
        set clock_arrival ""
        foreach pin [get_pins -of_objects [$first instance]] {
            if {![get_property $pin is_register_clock]} continue
            foreach edge {arrival_max_rise arrival_max_fall} {
                set arrival [get_property $pin $edge]
                if {[string is double -strict $arrival] && $arrival <= $first_arrival
                    && ($clock_arrival eq "" || $arrival > $clock_arrival)} {
                    set clock_arrival $arrival
                }
            }
        }
        if {$clock_arrival eq ""} { stop "no clock arrival at the register of [get_full_name $first]" }
        dict set by_threshold [threshold [get_property [$first instance] ref_name]] [expr {$first_arrival - $clock_arrival}]
    }
    set depth {}
    set nets {}
    set last_pin $first
    set last_arrival $first_arrival
    foreach point $points {
        lassign $point pin arrival
        if {$pin ne $first} {
            set same [expr {![$pin is_top_level_port] && ![$last_pin is_top_level_port]
                            && [$pin instance] eq [$last_pin instance]}]
            if {$same} {
                dict set by_threshold [threshold [get_property [$pin instance] ref_name]] \
                    [expr {[dict get $by_threshold [threshold [get_property [$pin instance] ref_name]]] + $arrival - $last_arrival}]
            } else {
                set wire [expr {$wire + $arrival - $last_arrival}]
            }
            if {![$pin is_top_level_port]} { dict set depth [get_full_name [$pin instance]] 1 }
        }
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { dict set nets [get_full_name $net] 1 }
        }
        set last_pin $pin
        set last_arrival $arrival
    }
    # Neither register is a level of logic
    set end_pin [dict get $path end]
    if {![$end_pin is_top_level_port]} { dict unset depth [get_full_name [$end_pin instance]] }
    if {![$first is_top_level_port]} { dict unset depth [get_full_name [$first instance]] }

    # Weigh the wire against the whole load of each net
    set wire_cap 0.0
    set total_cap 0.0
    foreach net [dict keys $nets] {
        sta::redirect_string_begin
        report_net -digits 3 $net
        set text [sta::redirect_string_end]
        # A range gives the rise and fall values; the larger one counts.
        if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]
            || ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> total_low total_high]} {
            stop "no capacitance of net $net"
        }
        set net_wire [expr {$wire_high eq "" ? $wire_low : $wire_high}]
        set net_total [expr {$total_high eq "" ? $total_low : $total_high}]
        set wire_cap [expr {$wire_cap + $net_wire}]
        set total_cap [expr {$total_cap + $net_total}]
    }
    set cell [tcl::mathop::+ {*}[dict values $by_threshold]]
    return [list $cell $wire [dict size $depth] [dict get $by_threshold RVT] [dict get $by_threshold LVT] \
        [expr {$total_cap > 0 ? 100.0 * $wire_cap / $total_cap : 0.0}]]
}

# List the cells of a path, from the launching register to the capturing one
proc path_cells {path} {
    set cells {}
    foreach point [dict get $path points] {
        set pin [lindex $point 0]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        dict set cells [get_full_name $inst] [get_property $inst ref_name]
    }
    return $cells
}

# Rate each row
puts "fast_groups: rating [dict size $rows] groups"
set results {}
set swap_cells {}
set all_cells {}
set total 0
set total_tns 0.0
dict for {name endpoints} $rows {
    set count [llength $endpoints]
    if {$count == 0} {
        lappend results [list $name 0 Inf 0.0 0 0 0 0 - - - - - - - {} {}]
        continue
    }
    set tns 0.0
    set worst_slack Inf
    set cells {}
    foreach endpoint $endpoints {
        set path [dict get $by_endpoint $endpoint]
        set slack [dict get $path slack]
        set tns [expr {$tns + $slack}]
        if {$slack < $worst_slack} { set worst_slack $slack; set worst $path }
        set cells [dict merge $cells [path_cells $path]]
    }
    set all_cells [dict merge $all_cells $cells]
    set slvt 0
    set swappable 0
    set other 0
    dict for {inst master} $cells {
        switch [threshold $master] {
            SLVT { incr slvt }
            LVT - RVT { incr swappable; dict set swap_cells $name $inst $master }
            default { incr other }
        }
    }
    lassign [path_delays $worst] cell wire depth rvt_delay lvt_delay wire_cap_share
    set cell_share [expr {100.0 * $cell / ($cell + $wire)}]
    lappend results [list $name $count $worst_slack $tns [dict size $cells] $slvt $swappable $other \
        $cell_share [expr {100.0 - $cell_share}] $wire_cap_share $depth $rvt_delay $lvt_delay \
        "[short_name [dict get $worst start]] -> [short_name [dict get $worst end]]" \
        [list [dict get $worst start] [dict get $worst end]] [expr {$cell + $wire}]]
    incr total $count
    set total_tns [expr {$total_tns + $tns}]
}
if {$total != [dict size $by_endpoint]} {
    stop "the rows hold $total endpoints, not the [dict size $by_endpoint] that fail"
}

# Check the search against the timer's own totals
if {abs($sta_tns - $total_tns) > 0.5} {
    stop [format "the endpoints add up to TNS %.1f ps, the timer gives %.1f ps" $total_tns $sta_tns]
}
if {abs($worst_design - [tcl::mathfunc::min {*}[lmap result $results { lindex $result 2 }]]) > 0.05} {
    stop [format "the rows' worst slack is not the timer's %.1f ps" $worst_design]
}

# Print the table, worst row first
set results [lsort -real -index 2 $results]
set width [tcl::mathfunc::max 5 {*}[lmap result $results { string length [lindex $result 0] }]]
say "SS corner, setup, functional mode, clk_det $period ps"
say "layout $def_file, parasitics $spef_file, constraints $sdc_file"
say "ends: failing endpoints; worst and TNS in ps; cells: distinct cells on the worst path of each endpoint,"
say "  launching and capturing registers included, and how many are SLVT and LVT/RVT. The rest is the"
say "  group's worst path: cell and wire delay shares, wire capacitance share of the nets it drives,"
say "  depth in cells between the registers, and its cell delay in RVT and in LVT cells (ps)."
set heading "%-${width}s %5s %8s %9s %6s %5s %7s %6s %6s %6s %5s %6s %6s  %s"
say [format $heading group ends worst TNS cells SLVT LVT/RVT cell% wire% wireC% depth RVT LVT "worst start -> end"]
foreach result $results {
    lassign $result name count worst_slack tns cells slvt swappable other cell_share wire_share wire_cap_share depth \
        rvt_delay lvt_delay route
    if {$count == 0} {
        say [format $heading $name 0 - - - - - - - - - - - -]
        continue
    }
    say [format "%-${width}s %5d %+8.1f %9.1f %6d %5d %7d %6.0f %6.0f %6.0f %5d %6.0f %6.0f  %s" $name $count \
        $worst_slack $tns $cells $slvt $swappable $cell_share $wire_share $wire_cap_share $depth $rvt_delay $lvt_delay \
        $route]
    if {$other > 0} { say "  $name: $other cells on its paths are neither LVT, RVT nor SLVT" }
}
say [format "%-${width}s %5d %+8.1f %9.1f" total $total $worst_design $total_tns]

# Count the failing-path cells of all groups by threshold
set slvt 0
set swappable 0
dict for {inst master} $all_cells {
    switch [threshold $master] {
        SLVT { incr slvt }
        LVT - RVT { incr swappable }
    }
}

# Count the design's standard cells by threshold
# Taps, fillers and decaps carry no logic, and the SRAMs have no threshold.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    dict incr counts [threshold [$master getName]]
}
if {$unplaced > 0} { stop "$unplaced standard cells are not placed" }
set placed [tcl::mathop::+ {*}[dict values $counts]]
if {$placed == 0} { stop "the layout has no standard cell" }
set design_slvt [dict get $counts SLVT]
set headroom [expr {int(floor($slvt_cap * $placed)) - $design_slvt}]
say [format "design: %d failing endpoints, worst %+.1f ps, TNS %.1f ps (the timer's own: %.1f ps)" \
    $total $worst_design $total_tns $sta_tns]
say [format "design: %d placed standard cells: LVT %d, RVT %d, SLVT %d (%.1f%%), other %d" $placed \
    [dict get $counts LVT] [dict get $counts RVT] $design_slvt [expr {100.0 * $design_slvt / $placed}] \
    [dict get $counts other]]
say [format "design: SLVT headroom under a %.0f%% cap: %d x %.2f - %d = %d cells" [expr {100 * $slvt_cap}] \
    $placed $slvt_cap $design_slvt $headroom]
say [format "design: %d distinct cells on the failing paths of all groups, %d SLVT, %d LVT/RVT" \
    [dict size $all_cells] $slvt $swappable]

# Write the worst path of each group
puts "fast_groups: writing the worst path of each group to $paths_file"
foreach result $results {
    lassign $result name count worst_slack tns cells slvt swappable other cell_share wire_share wire_cap_share depth \
        rvt_delay lvt_delay route pins delay
    if {$count == 0} continue
    puts $paths [format "Group %s, worst setup path at SS, slack %+.1f ps, data path %.1f ps (%.0f%% cell, %.0f%% wire), depth %d" \
        $name $worst_slack $delay $cell_share $wire_share $depth]
    lassign $pins start endpoint
    sta::redirect_string_begin
    report_checks -path_delay max -from [expr {[$start is_top_level_port] ? $start : [$start instance]}] \
        -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1
    puts $paths [sta::redirect_string_end]
}
close $paths

# Swap cells to SLVT in the session and time again, then swap them back
# Nothing is written: the swaps only measure what the threshold alone gives.
# SLVT cells share the LVT and RVT footprints, so no cell moves.
proc swap_cells {cells} {
    set swapped 0
    set lone 0
    dict for {inst master} $cells {
        if {![dict exists $::slvt_twin $master]} {
            regsub {_(L|R)$} $master _SL twin
            set lib_cell [get_lib_cells -quiet */$twin]
            dict set ::slvt_twin $master [expr {[llength $lib_cell] == 1 ? $lib_cell : ""}]
        }
        set lib_cell [dict get $::slvt_twin $master]
        if {$lib_cell eq ""} { incr lone; continue }
        set cell [get_cells $inst]
        if {[llength $cell] != 1} { stop "no single cell $inst to swap" }
        replace_cell $cell $lib_cell
        incr swapped
    }
    return [list $swapped $lone]
}
proc restore_cells {cells} {
    dict for {inst master} $cells {
        set lib_cell [get_lib_cells -quiet */$master]
        if {[llength $lib_cell] != 1} { stop "no single library cell $master to restore $inst" }
        replace_cell [get_cells $inst] $lib_cell
    }
}
proc endpoint_slacks {endpoints} {
    set worst Inf
    set failing 0
    foreach endpoint $endpoints {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL" || $pin eq ""} { stop "no endpoint $endpoint after the swap" }
        set slack [get_property $pin slack_max]
        if {$slack < 0} { incr failing }
        if {$slack < $worst} { set worst $slack }
    }
    return [list $worst $failing]
}

puts "fast_groups: swapping each group's LVT/RVT cells to SLVT in the session"
set slvt_twin {}
say "what-if: each group's LVT/RVT cells on its failing paths swapped to SLVT alone, no sizing, then restored"
set heading "%-${width}s %7s %6s %8s %8s %7s"
say [format $heading group swapped "no SL" before after failing]
foreach result $results {
    lassign $result name count worst_slack
    if {$count == 0 || ![dict exists $swap_cells $name]} continue
    lassign [swap_cells [dict get $swap_cells $name]] swapped lone
    lassign [endpoint_slacks [dict get $rows $name]] after failing
    restore_cells [dict get $swap_cells $name]
    say [format "%-${width}s %7d %6d %+8.1f %+8.1f %7s" $name $swapped $lone $worst_slack $after "$failing/$count"]
}

# Swap every group's cells at once, then the cells of what still fails
# Each round takes the LVT/RVT cells on the worst path of every endpoint that
# still fails, until none fails, none is left to swap, or five rounds pass.
# A faster cell can load its drivers more, so new endpoints may fail.
set all_swap {}
dict for {name cells} $swap_cells { set all_swap [dict merge $all_swap $cells] }
set swapped_all {}
set swapped_count 0
set round 0
set next $all_swap
while {1} {
    lassign [swap_cells $next] swapped lone
    set swapped_all [dict merge $swapped_all $next]
    incr swapped_count $swapped
    incr round
    set still {}
    set more {}
    foreach end [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $end slack] >= 0} continue
        dict set still [get_full_name [get_property $end endpoint]] 1
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [get_full_name [$pin instance]]
            set master [get_property [$pin instance] ref_name]
            if {[threshold $master] in {LVT RVT} && ![dict exists $swapped_all $inst]} { dict set more $inst $master }
        }
    }
    set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set new_ends [llength [lmap endpoint [dict keys $still] { if {[dict exists $by_endpoint $endpoint]} continue; set endpoint }]]
    say [format "what-if, all groups, round %d: %d cells swapped in all, SLVT share %.1f%%; %d endpoints fail (%d new), worst %+.1f ps, TNS %.1f ps" \
        $round $swapped_count [expr {100.0 * ($design_slvt + $swapped_count) / $placed}] \
        [dict size $still] $new_ends $worst_after $tns_after]
    if {$lone > 0} { say "  $lone cells of round $round have no SLVT twin and kept their threshold" }
    if {[dict size $still] == 0 || [dict size $more] == 0 || $round == 5} break
    set next $more
}
restore_cells $swapped_all
if {abs([sta::time_sta_ui [sta::worst_slack_cmd max]] - $worst_design) > 0.05
    || abs([sta::time_sta_ui [sta::total_negative_slack_cmd max]] - $sta_tns) > 0.5} {
    stop "the restored design does not time as before"
}
close $table
puts "fast_groups: done, table in $table_file, paths in $paths_file"
