# Clock insertion at one corner

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(VIEW_CORNER)
read_db $flow_dir/final.odb
foreach lib [corner_liberty $corner] {
    read_liberty $lib
}
read_spef $flow_dir/views/$top.spef
set ::clock_tree_built 1
read_sdc constraints/$sdc_name\_func.sdc

# Report the arrival at every flop and SRAM
# The clock ports keep the constraints' driving cell, so the figures count
# from the clock edge at its input, as the hand-off constraints do.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -edge_triggered -clock_pins]
    if {![llength $pins]} { error "views_clock: no registers on $name" }
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    puts [format "views: %s %s at %d clock pins: late mean %.1f ps, %.1f to %.1f ps; early mean %.1f ps" \
        $corner $name [llength $pins] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}
