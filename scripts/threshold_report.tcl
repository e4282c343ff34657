# Threshold plan and hold budget

# Check the settings
foreach name {THRESHOLD_CORNER THRESHOLD_DEF THRESHOLD_SPEF_DIR THRESHOLD_SDC THRESHOLD_TABLE PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "threshold_report: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(THRESHOLD_CORNER)
set def_file $::env(THRESHOLD_DEF)
set spef_file $::env(THRESHOLD_SPEF_DIR)/$corner.spef
set sdc_file $::env(THRESHOLD_SDC)
set table_file $::env(THRESHOLD_TABLE)
set platform $::env(PLATFORM_DIR)

set slvt_cap 32.0
set setup_near {25.0 50.0}
set hold_target 15.0
set hold_near 20.0

# Open the table
file mkdir [file dirname $table_file]
set table [open $table_file w]
proc say {text} {
    puts "threshold_report: $text"
    puts $::table $text
}
proc stop {text} {
    say "$::corner: FAIL $text"
    close $::table
    exit 1
}

# Pick the corner's check
switch $corner {
    SS { set check setup }
    FF { set check hold }
    default { stop "no report is taken at corner $corner, only setup at SS and hold at FF" }
}

# Read the layout
puts "threshold_report: $corner reading $def_file"
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} { stop "no file $file" }
}
if {[file mtime $spef_file] < [file mtime $def_file]} {
    stop "$spef_file is older than $def_file and belongs to an earlier layout"
}
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef] {
    read_lef $platform/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]

# Read the corner's libraries
# The SRAMs have a typical view only, which serves every corner.
puts "threshold_report: $corner reading the libraries"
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
puts "threshold_report: $corner reading $spef_file"
read_spef $spef_file
puts "threshold_report: $corner reading $sdc_file"
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $sdc_file

# Check the parasitics' coverage
# A SPEF of another netlist reads with warnings only and leaves the nets it
# does not name at zero wire load. Drivers without loads (unused carry
# outputs, spare SRAM bits and register inputs) have no wire and are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} { stop "cannot read the parasitic annotation report" }
set unannotated 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin in {NULL ""}} { stop "no pin [string trim $line] in the annotation report" }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        if {[$iterator next] ne $pin} { incr unannotated; break }
    }
    $iterator finish
}
if {$unannotated > 0} { stop "$spef_file leaves $unannotated loaded drivers of $def_file without parasitics" }

# Name a master's threshold
proc threshold {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return ""
}
proc is_flop {master} { regexp {^(SDF|DFF|ICG)} $master }

# Look up timing pins
proc timing_pin {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin in {NULL ""}} { stop "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $pin
}

# Name a path's launch cell
proc launch_cell {path} {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} { return "port [get_full_name $start]" }
    set master [[[sta::sta_to_db_inst [$start instance]] getMaster] getName]
    set vt [threshold $master]
    return [expr {$vt eq "" ? $master : "$master ($vt)"}]
}

# Keep each endpoint's worst path
proc worst_by_endpoint {paths} {
    set found {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { stop "no slack at $endpoint" }
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
            dict set found $endpoint [list $slack $path]
        }
    }
    return [lsort -real -index {1 0} -stride 2 $found]
}

say "$corner corner, $check, $def_file, parasitics $spef_file"

if {$corner eq "SS"} {
    # Count cells by unit
    # Synthesis names most logic cells by number (_123_), with no hierarchy,
    # so those cells have no unit and are counted apart.
    puts "threshold_report: $corner sorting the cells"
    set rows {}
    set hold_buffers {}
    set total {LVT 0 RVT 0 SLVT 0}
    set flops {LVT 0 RVT 0 SLVT 0}
    set logic {LVT 0 RVT 0 SLVT 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
        set vt [threshold $master_name]
        if {$vt eq ""} { stop "[$inst getName] has master $master_name of no known threshold" }
        set name [string map {\\ {}} [$inst getName]]
        set levels [lrange [split $name .] 0 end-1]
        if {[llength $levels] > 0} {
            set row [join [lrange $levels 0 1] .]
        } else {
            set clock_driver 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock_driver 1
                }
            }
            if {$clock_driver} {
                set row "clock tree"
            } elseif {[string match hold* $name]} {
                set row "hold buffers"
                lappend hold_buffers $inst
            } elseif {[regexp {^_\d+_$} $name]} {
                set row "unnamed logic"
            } else {
                set row "other repair"
            }
        }
        if {![dict exists $rows $row]} { dict set rows $row {LVT 0 RVT 0 SLVT 0} }
        dict with rows $row { incr $vt }
        dict incr total $vt
        if {[is_flop $master_name]} { dict incr flops $vt } else { dict incr logic $vt }
    }
    set cells [tcl::mathop::+ {*}[dict values $total]]
    if {$cells == 0} { stop "$def_file holds no standard cells" }

    # Print the unit table
    say ""
    say "Cells by unit and threshold"
    say [format "%-22s %7s %7s %7s %7s %7s" unit cells LVT RVT SLVT "SLVT %"]
    proc share_row {label counts} {
        set sum [tcl::mathop::+ {*}[dict values $counts]]
        say [format "%-22s %7d %7d %7d %7d %7.1f" $label $sum [dict get $counts LVT] [dict get $counts RVT] \
            [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $sum}]]
    }
    set special {"clock tree" "hold buffers" "other repair" "unnamed logic"}
    foreach row [lsort [dict keys $rows]] {
        if {$row ni $special} { share_row $row [dict get $rows $row] }
    }
    foreach row $special {
        if {[dict exists $rows $row]} { share_row $row [dict get $rows $row] }
    }
    share_row total $total
    share_row "  flops" $flops
    share_row "  logic" $logic
    set slvt [dict get $total SLVT]
    set headroom [expr {int(floor($slvt_cap / 100.0 * $cells)) - $slvt}]
    say [format "SLVT share %.1f%% of %d cells against the %.0f%% cap, headroom %d cells" \
        [expr {100.0 * $slvt / $cells}] $cells $slvt_cap $headroom]

    # Trace the logic ahead of each register family
    # A family is a register's hierarchy and name with the indexes dropped.
    # Logic that feeds several families counts in each, so the rows overlap.
    puts "threshold_report: $corner tracing the logic ahead of each register family"
    set cones {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF)} $master_name]} continue
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$.*$} $name {} name
        regsub -all {\[\d+\]} $name {} family
        set seen {}
        set queue {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK} && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set cell_master [[$cell getMaster] getName]
                if {[[$cell getMaster] isBlock] || [is_flop $cell_master] || [dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] [threshold $cell_master]
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
                }
            }
        }
        if {![dict exists $cones $family]} { dict set cones $family {} }
        dict set cones $family [dict merge [dict get $cones $family] $seen]
    }
    if {[dict size $cones] == 0} { stop "no register family found in $def_file" }
    set families {}
    dict for {family members} $cones {
        set counts {LVT 0 RVT 0 SLVT 0}
        foreach vt [dict values $members] { dict incr counts $vt }
        lappend families [list $family [dict size $members] {*}[dict values $counts]]
    }
    say ""
    say "Logic ahead of each register family, the 25 with the most SLVT cells"
    say [format "%-52s %7s %7s %7s %7s %7s" family cells LVT RVT SLVT "SLVT %"]
    foreach entry [lrange [lsort -integer -decreasing -index 4 $families] 0 24] {
        lassign $entry family size lvt rvt slvt
        say [format "%-52s %7d %7d %7d %7d %7.1f" $family $size $lvt $rvt $slvt \
            [expr {$size ? 100.0 * $slvt / $size : 0.0}]]
    }

    # Time the hold buffer outputs
    puts "threshold_report: $corner timing the hold buffers"
    if {[llength $hold_buffers] == 0} { stop "no hold buffers (instance names hold*) in $def_file" }
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set slacks {}
    set unconstrained 0
    foreach inst $hold_buffers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [timing_pin $iterm] }
        }
        if {$output eq ""} { stop "hold buffer [$inst getName] has no output pin" }
        set slack [get_property $output slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            incr unconstrained
            continue
        }
        lappend slacks [list [get_full_name $output] [$master getName] $slack]
    }
    if {[llength $slacks] == 0} { stop "no hold buffer lies on a constrained setup path" }
    set slacks [lsort -real -index 2 $slacks]

    say ""
    say "Hold buffers and their setup cost"
    say [format "%d hold buffers, %.2f um2, %d on a constrained setup path" [llength $hold_buffers] $area [llength $slacks]]
    foreach near $setup_near {
        set count [llength [lmap entry $slacks { if {[lindex $entry 2] >= $near} continue; set entry }]]
        say [format "setup slack under %.0f ps: %d" $near $count]
    }
    if {$unconstrained > 0} { say "$unconstrained hold buffers lie on no constrained setup path" }
    say "smallest setup slack through a hold buffer output:"
    say [format "  %-48s %-22s %9s" pin cell "slack ps"]
    foreach entry [lrange $slacks 0 4] {
        say [format "  %-48s %-22s %+9.1f" {*}$entry]
    }

    # Compare with the whole design
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { stop "the design has no constrained setup path" }
    set worst [lindex [worst_by_endpoint $ends] 1 1]
    say [format "design worst setup slack %+.1f ps at %s, launched by %s" [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]] [launch_cell $worst]]
    close $table
    exit 0
}

# Time the SRAM inputs
puts "threshold_report: $corner timing the SRAM inputs"
set macro_inputs {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [timing_pin $iterm]
        if {[sta::is_clock $pin]} continue
        lappend macro_inputs $pin
    }
}
if {$macros != 16} { stop "$def_file holds $macros macros, not 16" }
if {[llength $macro_inputs] == 0} { stop "the macros have no data inputs" }
set ends [worst_by_endpoint [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 \
    -endpoint_path_count 1]]
if {[dict size $ends] == 0} { stop "no SRAM input has a hold check" }
set under_target 0
set under_zero 0
dict for {endpoint entry} $ends {
    set slack [lindex $entry 0]
    if {$slack < $hold_target} { incr under_target }
    if {$slack < 0} { incr under_zero }
}

say ""
say "SRAM-input hold"
say [format "%d inputs on %d macros, %d with a hold check, minimum %+.1f ps" [llength $macro_inputs] $macros \
    [dict size $ends] [lindex [dict values $ends] 0 0]]
say [format "under %.0f ps (target): %d, under 0 ps: %d" $hold_target $under_target $under_zero]
set unchecked [lmap pin $macro_inputs { if {[dict exists $ends [get_full_name $pin]]} continue; get_full_name $pin }]
if {[llength $unchecked] > 0} {
    say "no hold check at [llength $unchecked] inputs: [join [lrange $unchecked 0 7] {, }]"
}
say [format "  %-64s %9s  %s" pin "slack ps" "launch cell"]
foreach {endpoint entry} [lrange $ends 0 9] {
    lassign $entry slack path
    say [format "  %-64s %+9.1f  %s" $endpoint $slack [launch_cell $path]]
}

# Find the design's worst hold
puts "threshold_report: $corner timing the design"
set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { stop "the design has no constrained hold path" }
set worst [lindex [worst_by_endpoint $ends] 1 1]
set design_hold [get_property $worst slack]
say ""
say "Worst hold paths"
say [format "%-20s %9s  %s" paths "slack ps" "endpoint, launch cell"]
say [format "%-20s %+9.1f  %s, %s" design $design_hold [get_full_name [get_property $worst endpoint]] \
    [launch_cell $worst]]

# Time the bit_metric_q scan chain
set metric_flops [get_cells -quiet u_front.u_metrics.*bit_metric_q*]
set metric_inputs [get_pins -quiet u_front.u_metrics.*bit_metric_q*/SI]
if {[llength $metric_flops] == 0 || [llength $metric_inputs] == 0} { stop "u_front.u_metrics.*bit_metric_q* matches nothing" }
set ends [worst_by_endpoint [find_timing_paths -path_delay min -from $metric_flops -to $metric_inputs \
    -group_path_count 100000 -endpoint_path_count 1]]
if {[dict size $ends] == 0} { stop "no timed scan path between two bit_metric_q flops" }
lassign [lindex $ends 1] slack path
say [format "%-20s %+9.1f  %s, %s" "bit_metric_q scan" $slack [lindex $ends 0] [launch_cell $path]]
say "  [dict size $ends] timed bit_metric_q/SI endpoints of [llength $metric_inputs]"

# Count the flops by threshold
set flop_counts {LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name]} continue
    set vt [threshold $master_name]
    if {$vt eq ""} { stop "[$inst getName] has master $master_name of no known threshold" }
    dict incr flop_counts $vt
}
if {[tcl::mathop::+ {*}[dict values $flop_counts]] == 0} { stop "$def_file holds no flops" }

# Sort the near hold paths
puts "threshold_report: $corner sorting the hold paths under $hold_near ps"
set ends [worst_by_endpoint [find_timing_paths -path_delay min -slack_max $hold_near -group_path_count 1000000 \
    -endpoint_path_count 1]]
if {[dict size $ends] == 0 && $design_hold < $hold_near} { stop "no hold path under $hold_near ps found, worst is $design_hold ps" }
set launches {LVT 0 RVT 0 SLVT 0 port 0 SRAM 0}
foreach {endpoint entry} $ends {
    set start [get_property [lindex $entry 1] startpoint]
    if {[$start is_top_level_port]} {
        dict incr launches port
        continue
    }
    set master [[sta::sta_to_db_inst [$start instance]] getMaster]
    if {[$master isBlock]} {
        dict incr launches SRAM
    } elseif {[is_flop [$master getName]]} {
        dict incr launches [threshold [$master getName]]
    } else {
        stop "hold path to $endpoint starts at [get_full_name $start], neither a flop, an SRAM nor a port"
    }
}

say ""
say "Flops by threshold"
say [format "%-32s %7s %7s %7s %7s %7s" "" LVT RVT SLVT port SRAM]
say [format "%-32s %7d %7d %7d %7s %7s" flops {*}[dict values $flop_counts] - -]
say [format "%-32s %7d %7d %7d %7d %7d" "launch of hold endpoints <[format %.0f $hold_near] ps" {*}[dict values $launches]]
say "[dict size $ends] hold endpoints under $hold_near ps, [dict get $launches SLVT] launched by an SLVT flop"
close $table
exit 0
