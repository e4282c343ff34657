# Placement report

source [file dirname [info script]]/kit.tcl

read_db $flow_dir/6_place.odb
read_timing func
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports

# Write the worst paths of each group
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/paths_func.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/endpoints_func.txt

# Count cells by kind and threshold
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 taps 0 buffers 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    switch -glob $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary [format "die              %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "core             %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "placed cells     %d (flops %d, buffers %d), taps %d, macros %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area        %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $summary [format "utilization      %.1f%% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "thresholds       LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $summary [format "setup WNS        %.1f ps at SS (func)" [sta::worst_slack -max]]
puts $summary [format "setup TNS        %.1f ps at SS (func)" [sta::total_negative_slack -max]]

# Estimate static drop at the slow corner's supply
# Activity is the default, and the SRAMs draw their Liberty power; the sign-off
# drop takes the workload and the specified SRAM power instead.
set_power_activity -input -activity 0.1
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/$net.voltage.csv
    set worst 0.0
    set voltages [open $reports/$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? 0.63 - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $voltages
    puts $summary [format "static drop %s   %.1f mV (%.2f%% of 0.63 V)" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $summary
puts [read [set summary [open $reports/summary.txt]]]
close $summary
