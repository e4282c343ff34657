# Metal-only ECO: timing at one corner

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

# Read the design and one corner's views
# One corner a session, as sign-off times it: the constraints' helper then
# sees that corner alone when it picks the reference register of the port
# budgets, whatever PORT_REFERENCE the flow was built with.
set corner [string tolower $::env(METAL_CORNER)]
set def [expr {[info exists ::env(METAL_TIMING_DEF)] ? $::env(METAL_TIMING_DEF) : "$flow_dir/final.def"}]
set tag [expr {[info exists ::env(METAL_TIMING_TAG)] ? $::env(METAL_TIMING_TAG) : "final"}]
foreach lef $kit_lefs { read_lef $lef }
read_def $def
define_corners $corner
set libraries [corner_liberty [string toupper $corner]]
foreach lib $libraries { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
set reports $flow_dir/reports
file mkdir $reports

# Extract the wires before the constraints
# The reference register is then picked with the wires in place, and the
# wires are read once more after the constraints, since an output load set
# after them is timed wrongly until they are read again. The layer values
# come first: without them the extraction guesses each layer's resistance
# from its size, and clock arrivals at FF read 7 to 12 ps late.
source $platform/setRC.tcl
set spef $flow_dir/${tag}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read both modes, each with a scene at this corner
set_mode func
read_sdc constraints/$sdc_name\_func.sdc
read_spef $spef
set_mode shift
define_scene ${corner}_shift -mode shift -liberty $libraries
read_spef $spef
read_sdc constraints/$sdc_name\_shift.sdc
read_spef $spef
set scenes [list func $corner shift ${corner}_shift]
puts "eco_metal_timing: scenes [lmap scene [sta::scenes] { $scene name }]"

# Find the worst path of a check over every path group
proc worst_path {delay scene args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}
proc path_ends {path} {
    return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Note the worst slack of each mode
set table [open $reports/timing_${tag}_$corner.tsv w]
puts $table "mode\tcorner\tcheck\titem\tslack_ps\tpath"
foreach {mode scene} $scenes {
    foreach {check delay} {setup max hold min} {
        set path [worst_path $delay $scene]
        if {$path eq ""} { error "eco_metal_timing: no $check path in $mode at $corner" }
        set slack [get_property $path slack]
        if {abs($slack - [sta::worst_slack -$delay -scene $scene]) > 0.001} {
            error "eco_metal_timing: worst $check path and worst slack disagree in $mode at $corner"
        }
        set ends [path_ends $path]
        puts [format "eco_metal_timing: %s %s %s worst %.2f ps (%s)" $mode $corner $check $slack $ends]
        puts $table "$mode\t$corner\t$check\tworst\t[format %.3f $slack]\t$ends"
    }
}

# Note the worst slack through each changed net
if {[info exists ::env(METAL_NETS)] && $::env(METAL_NETS) ne ""} {
    set file [open $::env(METAL_NETS)]
    set names [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq "" && $tag eq "start"} {
            puts "eco_metal_timing: $name is new, not in the start design"
            continue
        }
        if {$net eq ""} { error "eco_metal_timing: no net $name" }
        foreach {mode scene} $scenes {
            foreach {check delay} {setup max hold min} {
                set path [worst_path $delay $scene -through $net]
                if {$path ne ""} {
                    set slack [format %.3f [get_property $path slack]]
                    set ends [path_ends $path]
                } else {
                    set slack none
                    set ends "no timed path"
                }
                puts "eco_metal_timing: $mode $corner $check through $name: $slack ps ($ends)"
                puts $table "$mode\t$corner\t$check\t$name\t$slack\t$ends"
            }
        }
    }
}
close $table

# Keep the worst paths for reading
report_checks -path_delay min -scenes [dict get $scenes func] -group_path_count 5 -fields {slew cap fanout} \
    > $reports/hold_${tag}_$corner.txt
report_checks -path_delay max -scenes [dict get $scenes func] -group_path_count 5 -fields {slew cap fanout} \
    > $reports/setup_${tag}_$corner.txt
puts "eco_metal_timing: wrote $reports/timing_${tag}_$corner.tsv"
