# Global routing

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

# Read the clock tree checkpoint with the port budgets that follow the tree
read_db $flow_dir/7_cts.odb
set ::clock_tree_built 1
read_corners func
free_scan_enable
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Route signals on M2 to M7, and the trunk and upper clock tree on M5 and M6
# M7 is the top layer that the parent leaves to the block, and nothing routes
# above it. Clock nets into registers and macros route as signals.
set_routing_layers -signal M2-M7 -clock M5-M6
set reports $flow_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion_groute.rpt -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
if {[refresh_port_reference]} { estimate_parasitics -global_routing }
report_corners groute_first

# Repair what the routes cost and route the changes
# The nets that the repairs leave alone keep their routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental
check_placement

# Route every net once more, so that the end state gets a congestion table
# The incremental reroute reports no table of its own.
global_route -congestion_report_file $reports/congestion_groute_final.rpt -verbose

# Report
estimate_parasitics -global_routing
report_corners groute
report_cell_counts groute
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/paths_groute_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} > $reports/hold_groute_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop before detailed routing if setup misses by far
# Such paths need a fix upstream, which routing and the ECO cannot give.
set setup [sta::worst_slack -max -scene ss]
if {$setup < -50} {
    error [format "route_global: setup misses by %.1f ps at SS on global routes; see %s" $setup $reports/paths_groute_ss.txt]
}

write_db $flow_dir/8_groute.odb
