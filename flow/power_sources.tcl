# Supply feed points

source [file dirname [info script]]/kit.tcl

read_db $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
file mkdir $flow_dir/reports
set output [open $flow_dir/reports/power_sources.toml w]

# Take the pitch of the parent's M8 straps
# Each supply gets one strap every pitch, the first VDD strap half a pitch
# above the lower edge of the core and each VSS strap half a pitch above a
# VDD strap.
set pitch [expr {[info exists ::env(FEED_PITCH)] ? $::env(FEED_PITCH) : 10.8}]
puts $output "# Written by flow/power_sources.tcl with FEED_PITCH $pitch"

foreach net_name {VDD VSS} offset {0.5 1.0} {
    # Collect the M7 straps, as {x low high}
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }

    # Put a point where each M8 strap crosses each M7 strap
    set points {}
    for {set k 0} {$bottom + ($k + $offset) * $pitch < $top} {incr k} {
        set y [expr {$bottom + ($k + $offset) * $pitch}]
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap x low high
            if {$y < $low + 0.2 || $y > $high - 0.2} continue
            lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
    }
    puts $output "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power_sources: $net_name fed at [llength $points] points, rows every $pitch um"
}
close $output
