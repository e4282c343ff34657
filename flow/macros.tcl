# Macro placement

source [file dirname [info script]]/kit.tcl

# Read the floorplan
read_db $flow_dir/1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Snap a coordinate onto a grid counted from the die origin
proc on_grid {value pitch {direction down}} {
    set steps [expr {double($value) / $pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    expr {$steps * $pitch}
}

# Place an instance by its lower-left corner, FIXED in DEF terms
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Put macros on grid
# x goes on the 0.108 um grid shared by sites and the M1 and M3 tracks. The
# SRAM pins lie on M4 at multiples of 48 nm from the macro's origin, so y goes
# on the M4 track pitch and every pin lands on a track.
set x_grid 0.108
set y_grid 0.048

# Keep cells 2.16 um (eight rows) off every macro
set halo 2.16

# Traceback banks
# Each 32x46 macro has 100 signal pins on one M4 edge: 46 write data, 46 read
# data and 8 address and control. At the 48 nm M4 pitch an 11.2 um edge has
# 233 tracks, so every pin escapes straight into the channel. Along the channel
# the vertical layers carry the 138-bit write word to all twelve macros, each
# bank's address and controls (4 x 7) and the 138-bit read word of each of the
# two pass engines: about 440 wires. Half of M3 (36 nm) is left to cell pins
# and a quarter of M5 (48 nm) and M7 (64 nm) to supply straps, which leaves
# 14 + 16 + 12 = 42 tracks per um, so the buses take 11 um. The cells there
# (bank control, the decision-word register, read registers and both pass
# engines, about 8,000 cells or 800 um2) need 20 um at 60% fill along a 67 um
# column. With a keep-out on each side the channel is 24 um wide.
set channel $floor(channel)
set banks {}
foreach inst [instances_of fakeram_32x46] {
    if {![regexp {g_bank\\?\[(\d+)\\?\][./\\]+g_slice\\?\[(\d+)\\?\]} [$inst getName] -> bank slice]} {
        error "macros: cannot read bank and slice from [$inst getName]"
    }
    lappend banks [list $bank $slice $inst]
}
if {[llength $banks] != 12} { error "macros: found [llength $banks] traceback macros, expected 12" }

# Stack six macros a column, banks 0 and 1 west and banks 2 and 3 east, each
# bank's three slices together. Pitches are whole M4 tracks.
# The M4 obstruction that covers each macro is wide metal, which wants 72 nm
# to its neighbour, so stacked macros stand that far apart at least.
set wide_spacing 0.072
set master [[lindex $banks 0 2] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set pitch [on_grid [expr {$height + $wide_spacing}] $y_grid up]
set column_height [expr {5 * $pitch + $height}]
if {$column_height + 2 * $halo > $core_uy - $core_ly} {
    error "macros: a column of six ($column_height um) does not fit the core height"
}
set bottom [on_grid [expr {($core_ly + $core_uy - $column_height) / 2}] $y_grid]
# The group stands at the centre of the core, unless the floorplan settings
# put the west column at the x that the area split of the units west and east
# of it gives.
if {$floor(macro_west_x) eq ""} {
    set centre [expr {($core_lx + $core_ux) / 2}]
    set west_x [on_grid [expr {$centre - $channel / 2 - $width}] $x_grid]
    set east_x [on_grid [expr {$centre + $channel / 2}] $x_grid up]
} else {
    set west_x [on_grid $floor(macro_west_x) $x_grid]
    set east_x [on_grid [expr {$west_x + $width + $channel}] $x_grid up]
}

# Mirror the west column so that both pin edges face the channel
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banks]] {
    lassign $entry bank slice inst
    set row [expr {($bank % 2) * 3 + $slice}]
    set y [expr {$bottom + $row * $pitch}]
    if {$bank < 2} {
        place_fixed $inst $west_x $y MY
    } else {
        place_fixed $inst $east_x $y R0
    }
}

# Delay line
# The four 64x28 macros stack against the north-east corner of the core,
# pins west towards the output stage, so no short rows are left beside them.
set delays {}
foreach inst [instances_of fakeram7_64x28] {
    if {![regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
        error "macros: cannot read the slot from [$inst getName]"
    }
    lappend delays [list $slot $inst]
}
if {[llength $delays] != 4} { error "macros: found [llength $delays] delay macros, expected 4" }
set master [[lindex $delays 0 1] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set pitch [on_grid [expr {$height + $wide_spacing}] $y_grid up]
set x [on_grid [expr {$core_ux - $width}] $x_grid]
set top_y [on_grid [expr {$core_uy - $height}] $y_grid]
foreach entry [lsort -integer -index 0 $delays] {
    lassign $entry slot inst
    place_fixed $inst $x [expr {$top_y - $slot * $pitch}] R0
}

# Report the macro places
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macros: %-50s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# Cut rows around the macros and place taps
# ASAP7 wants a tap within 30 um along each well; taps every 20 um leave margin
# for rows that the macros cut short.
tapcell -distance 20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

write_db $flow_dir/2_macros.odb
