# Cell places by unit

source flow/kit.tcl

set database $::env(UNIT_DB)
set points_file $::env(UNIT_POINTS)
if {![file exists $database]} {
    puts "unit_map: FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Give each cell to the first unit whose register cone holds it
# Cones overlap where logic feeds two units, so the order below decides.
set units {
    acs    {u_front.u_acs.g_state*}
    best   {u_front.u_acs.u_best.* u_front.u_acs.dw_records_q*}
    bm     {u_front.u_metrics.*}
    table  {u_front.u_table.*}
    input  {u_input.*}
    engine {u_back.g_engine*}
    banks  {u_back.u_banks.*}
    back   {u_back.u_reorder.* u_back.u_output.* u_back.u_delay.* u_back.u_monitor.*}
    regs   {u_regs.* u_bridge.* u_reset*}
}
set output [open $points_file w]
puts $output "die [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]"
set seen [dict create]
foreach {unit patterns} $units {
    set count 0
    foreach inst [register_cone $patterns] {
        set name [$inst getName]
        if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} continue
        dict set seen $name 1
        set box [$inst getBBox]
        puts $output [format "%s %.2f %.2f" $unit [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr count
    }
    puts "unit_map: $unit, $count cells"
}

# Draw the macros as boxes
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $output [format "macro %.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
close $output
puts "unit_map: done"
