# Path margins and density of the late changes

set corner $::env(MARGINS_CORNER)
set layout_file $::env(MARGINS_LAYOUT)
set spef_file $::env(MARGINS_SPEF)
set table_file $::env(MARGINS_TABLE)
set paths_file $::env(MARGINS_PATHS)
set platform $::env(PLATFORM_DIR)
set sdc_file [expr {[info exists ::env(MARGINS_SDC)] ? $::env(MARGINS_SDC) : "constraints/sova_detector_func.sdc"}]

# Name the timing groups by start cells and end pins
# A "-" leaves that side open. An open end skips the scan pins (SI, SE),
# because the chain's own short paths would otherwise hide the functional
# users in the hold report.
set timing_groups {
    acs_recursion {u_front.u_acs.g_state*.u_state.*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    acs_valid     {u_front.u_acs.g_state*.u_state.*}
                  {u_front.u_acs.g_state*.u_state.valid_q*/D u_front.u_acs.g_state*.u_state.select_q*/D}
    acs_alive     {u_front.u_acs.g_state*.u_state.valid_q*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    acs_restart   {u_front.u_metrics.bm_restart_q*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    acs_mask      {u_front.u_metrics.bm_run_en_q* u_front.u_metrics.bm_cw_end_q*}
                  {u_front.u_acs.g_state*.u_state.*/D}
    llr_reorder   {u_back.u_reorder.entry_q*}
                  {u_back.u_output.fifo_q*/D}
    llr_address   {u_back.u_reorder.time_q* u_back.u_reorder.ascending_q*}
                  {u_back.u_output.fifo_q*/D}
    llr_delay     {u_back.u_delay.*}
                  {u_back.u_output.fifo_q*/D}
    llr_skid      {u_back.u_output.fifo_q*}
                  {u_back.u_output.main_q*/D u_back.u_output.spare_q*/D}
    ctrl_read     {u_regs.apr_en_q*}
                  -
    ctrl_input    {u_regs.apr_en_q*}
                  {u_input.*/D}
    cw_len_read   {u_regs.cw_half_q*}
                  -
    ctrl_write    -
                  {u_regs.apr_en_q*/D u_regs.cw_half_q*/D}
}

# Name the density regions by registers and the groups whose path cells count
# The class registers sit far from the ACS array, so their groups would
# spread the region along the wires and are left out.
set density_groups {
    acs_array    {u_front.u_acs.g_state*.u_state.*} {acs_recursion}
    output_stage {u_back.u_output.*}                 {llr_reorder llr_address llr_delay llr_skid}
    control      {u_regs.apr_en_q* u_regs.cw_half_q*} {ctrl_input}
}

# Read another set of groups, given as a file that sets both lists
if {[info exists ::env(MARGINS_GROUPS)] && $::env(MARGINS_GROUPS) ne ""} {
    source $::env(MARGINS_GROUPS)
}

set window 10.0
set near [dict create max 50.0 min 20.0]

# Open the table and the path report
file mkdir [file dirname $table_file] [file dirname $paths_file]
set table [open $table_file w]
set paths [open $paths_file w]
proc say {text} {
    puts "margins: $text"
    puts $::table $text
}
proc stop {text} {
    say "$::corner: FAIL $text"
    close $::table
    catch { close $::paths }
    exit 1
}

# Pick the check of the corner
switch $corner {
    SS { set delay max; set check setup }
    FF { set delay min; set check hold }
    default { stop "no check is taken at corner $corner, only setup at SS and hold at FF" }
}

# Read the layout
puts "margins: $corner reading $layout_file"
foreach file [list $layout_file $spef_file $sdc_file] {
    if {![file exists $file]} { stop "no file $file" }
}
if {[file mtime $spef_file] < [file mtime $layout_file]} {
    stop "$spef_file is older than $layout_file and belongs to an earlier layout"
}
if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef] {
        read_lef $platform/lef/$lef
    }
    read_def $layout_file
}
set block [ord::get_db_block]

# Check every pattern against the netlist
foreach {name from to} $timing_groups {
    foreach pattern [concat $from $to] {
        if {$pattern eq "-"} continue
        set found [expr {[string match */* $pattern] ? [get_pins -quiet $pattern] : [get_cells -quiet $pattern]}]
        if {[llength $found] == 0} { stop "group $name: $pattern matches nothing" }
    }
}
foreach {name registers groups} $density_groups {
    foreach pattern $registers {
        if {[llength [get_cells -quiet $pattern]] == 0} { stop "region $name: $pattern matches nothing" }
    }
    foreach group $groups {
        if {$group ni [lmap {group_name from to} $timing_groups { set group_name }]} { stop "region $name: no timing group $group" }
    }
}

# Read the corner's libraries
# The SRAMs have a typical view only, which serves every corner.
puts "margins: $corner reading the libraries"
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# Read the parasitics, then the functional constraints
# The parasitics go first, so that the port budgets count from the clock
# arrival on the extracted wires.
puts "margins: $corner reading $spef_file"
read_spef $spef_file
puts "margins: $corner reading $sdc_file"
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $sdc_file

# Name a pin by its register or port
proc short_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    regsub {\$_[A-Z0-9_]+_$} [get_full_name [$pin instance]] {} name
    return $name
}

# List each stage of a path with its place on the die
proc describe_path {end} {
    set dbu [$::block getDbUnitsPerMicron]
    set lines [list [format "    %-64s %-24s %8s %8s %7s %9s" pin cell x y hop arrival]]
    set last {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            set box [[$::block findBTerm [get_full_name $pin]] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set cell port
        } else {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            set cell [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
        }
        set hop ""
        if {[llength $last] && [sta::pin_direction $pin] eq "input"} {
            set hop [format %.1f [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]]
        }
        lappend lines [format "    %-64s %-24s %8.2f %8.2f %7s %9.1f" [get_full_name $pin] $cell $x $y $hop \
            [get_property $point arrival]]
        set last [list $x $y]
    }
    return [join $lines \n]
}

# Trace each group to its worst path
say "$corner corner, $check, $layout_file, parasitics $spef_file"
say [format "%-14s %-6s %9s %6s %6s  %s" group check "slack ps" ends "<[dict get $near $delay]ps" "startpoint -> endpoint"]
set path_cells {}
foreach {name from to} $timing_groups {
    puts "margins: $corner tracing $name"
    set selection {}
    if {$from ne "-"} { lappend selection -from [get_cells $from] }
    if {$to ne "-"} { lappend selection -to [get_pins $to] }
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$selection]
    if {[llength $ends] == 0} { stop "group $name has no constrained path" }

    # Keep the worst path to each endpoint
    set by_endpoint {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {$to eq "-" && [regexp {/(SI|SE)$} $endpoint]} continue
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { stop "group $name: no slack at $endpoint" }
        if {![dict exists $by_endpoint $endpoint] || $slack < [lindex [dict get $by_endpoint $endpoint] 0]} {
            dict set by_endpoint $endpoint [list $slack $end]
        }
    }
    set worst_slack Inf
    set near_count 0
    set cells {}
    dict for {endpoint entry} $by_endpoint {
        lassign $entry slack end
        if {$slack < [dict get $near $delay]} { incr near_count }
        if {$slack < $worst_slack} { set worst_slack $slack; set worst $end }
        foreach point [lrange [get_property $end points] 1 end-1] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} { dict set cells [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]] }
        }
    }
    if {[dict size $by_endpoint] == 0} { stop "group $name reaches only scan pins" }
    dict set path_cells $name $cells
    say [format "%-14s %-6s %+9.1f %6d %6d  %s -> %s" $name $check $worst_slack [dict size $by_endpoint] $near_count \
        [short_name [get_property $worst startpoint]] [short_name [get_property $worst endpoint]]]

    puts $paths "Group $name, worst $check path at $corner"
    puts $paths [describe_path $worst]
    puts $paths ""
    set start [get_property $worst startpoint]
    sta::redirect_string_begin
    report_checks -path_delay $delay -from [expr {[$start is_top_level_port] ? $start : [$start instance]}] \
        -to [get_property $worst endpoint] -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
    puts $paths [sta::redirect_string_end]
}

# Trace the whole design for comparison
set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { stop "the design has no constrained path" }
set worst [lindex $ends 0]
foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
}
say [format "%-14s %-6s %+9.1f %6s %6s  %s -> %s" design $check [get_property $worst slack] - - \
    [short_name [get_property $worst startpoint]] [short_name [get_property $worst endpoint]]]
puts $paths "Design, worst $check path at $corner"
puts $paths [describe_path $worst]
puts $paths ""
sta::redirect_string_begin
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
puts $paths [sta::redirect_string_end]
close $paths

# Measure the density once, in the setup session
if {$delay ne "max"} {
    say "density is measured in the setup session"
    close $table
    exit 0
}

# Cut the core into tiles of whole rows and sites
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {[llength $rows] == 0} { stop "the layout has no rows" }
set site [[lindex $rows 0] getSite]
set tile_width [expr {round($window * $dbu / [$site getWidth]) * [$site getWidth]}]
set tile_height [expr {round($window * $dbu / [$site getHeight]) * [$site getHeight]}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

# Spread a rectangle's area over the tiles it covers
proc spread {array_name x1 y1 x2 y2} {
    upvar $array_name area
    for {set column [expr {($x1 - $::origin_x) / $::tile_width}]} {$column * $::tile_width + $::origin_x < $x2} {incr column} {
        set left [expr {max($x1, $column * $::tile_width + $::origin_x)}]
        set right [expr {min($x2, ($column + 1) * $::tile_width + $::origin_x)}]
        for {set line [expr {($y1 - $::origin_y) / $::tile_height}]} {$line * $::tile_height + $::origin_y < $y2} {incr line} {
            set bottom [expr {max($y1, $line * $::tile_height + $::origin_y)}]
            set top [expr {min($y2, ($line + 1) * $::tile_height + $::origin_y)}]
            set key $column,$line
            if {![info exists area($key)]} { set area($key) 0.0 }
            set area($key) [expr {$area($key) + double($right - $left) * ($top - $bottom)}]
        }
    }
}

# Sum the row area and placed cell area of each tile
# Fill and decap cells are spacers and count as free. Tap cells stay in.
puts "margins: $corner measuring density in $window um tiles"
foreach row $rows {
    set box [$row getBBox]
    spread row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cell_total 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    spread cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set cell_total [expr {$cell_total + double([$box getDX]) * [$box getDY]}]
}
set row_total [tcl::mathop::+ {*}[lmap {key value} [array get row_area] { set value }]]
say [format "die: standard cells %.1f%% of the row area, tiles %.2f x %.2f um from the core corner (%.2f, %.2f)" \
    [expr {100.0 * $cell_total / $row_total}] [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
    [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]

# Rate the tiles of each region
say [format "%-14s %6s %6s %8s %8s %9s  %-27s %s" region cells tiles "mean %" "worst %" "free um2" "worst tile (um)" \
    "cell extent (um)"]
foreach {name registers groups} $density_groups {
    set members {}
    foreach cell [get_cells $registers] { dict set members [get_full_name $cell] [sta::sta_to_db_inst $cell] }
    foreach group $groups {
        set members [dict merge $members [dict get $path_cells $group]]
    }
    set tiles {}
    set xs {}
    set ys {}
    foreach inst [dict values $members] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set tiles [expr {($x - $origin_x) / $tile_width}],[expr {($y - $origin_y) / $tile_height}] 1
        lappend xs $x
        lappend ys $y
    }
    set used 0.0
    set free 0.0
    set worst_density -1.0
    foreach key [dict keys $tiles] {
        if {![info exists row_area($key)]} continue
        set placed [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
        set used [expr {$used + $placed}]
        set free [expr {$free + $row_area($key) - $placed}]
        if {$placed / $row_area($key) > $worst_density} {
            set worst_density [expr {$placed / $row_area($key)}]
            set worst_tile $key
        }
    }
    if {$worst_density < 0} { stop "region $name covers no row" }
    lassign [split $worst_tile ,] column line
    set tile_box [format "(%.1f, %.1f)-(%.1f, %.1f)" \
        [expr {double($origin_x + $column * $tile_width) / $dbu}] [expr {double($origin_y + $line * $tile_height) / $dbu}] \
        [expr {double($origin_x + ($column + 1) * $tile_width) / $dbu}] [expr {double($origin_y + ($line + 1) * $tile_height) / $dbu}]]
    set cell_box [format "(%.1f, %.1f)-(%.1f, %.1f)" [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
    say [format "%-14s %6d %6d %8.1f %8.1f %9.1f  %-27s %s" $name [dict size $members] [dict size $tiles] \
        [expr {100.0 * $used / ($used + $free)}] [expr {100.0 * $worst_density}] [expr {$free / $dbu / $dbu}] \
        $tile_box $cell_box]
}
close $table
