# Detailed routing

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

# Read the global routes
read_db $flow_dir/8_groute.odb
set ::clock_tree_built 1
read_corners func
free_scan_enable
set reports $flow_dir/reports
file mkdir $reports

# Route in detail
detailed_route {*}$route_args -output_drc $reports/drc_route.rpt -verbose 1

# Check antennas and repair any left
set antennas [check_antennas -report_file $reports/antenna_route.rpt]
puts "route_detail: $antennas antenna violations after routing"
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args -output_drc $reports/drc_route.rpt -verbose 1
    puts "route_detail: [check_antennas] antenna violations after repair"
}

# Fill every row between the cells and taps
# Plain fillers only: decap cells placed after routing can sit too close to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Count what the router left
puts "route_detail: [check_routes $reports/drc_check_route.rpt] rule violations"

# Write the routed design before extraction, which drops the router's patches
write_db $flow_dir/9_route.odb
write_def $flow_dir/9_route.def
write_verilog $flow_dir/9_route.v

# Report timing on extracted wires
time_extracted $flow_dir/9_route.spef
report_corners route
report_cell_counts route
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/paths_route_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} > $reports/hold_route_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
