# Metal-only ECO: route the changed nets

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/routing.tcl

# Read the patched design from DEF
# The routed database crashes this kind of session, so the DEF serves, with
# the views of the kit.
foreach lef $kit_lefs { read_lef $lef }
read_def $::env(METAL_PATCHED)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Read the nets to route
set file [open $::env(METAL_NETS)]
set changed [dict create]
foreach name [split [read $file] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_metal: no net $name in the patched design" }
    if {[$net isSpecial]} { error "eco_metal: $name is a special net" }
    dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} { error "eco_metal: no nets to route" }

# Hold every other net as special wiring
# The router moves wires of regular nets to make way, clock trunks too, and
# neither FIXED wires nor dont_touch stops it. Special wires are obstacles it
# keeps, so each held net gets its routed shapes, patches and vias, as
# special boxes of the same geometry, and is not routed.
proc hold_net {net} {
    set wire [$net getWire]
    set shapes 0
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $shapes
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    incr held_shapes [hold_net $net]
    incr held
}
puts "eco_metal: $held nets held as special wiring with $held_shapes shapes"

# Take the old wires off the changed nets
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco_metal: routing $name ([llength [$net getITerms]] pins, [llength [$net getBTerms]] ports)"
}

# Route them on the layers that the change may use
# The held wires count as blockages in the global router's gcells, which then
# look full on the lower layers and send short nets up to M7. The top layer is
# therefore bounded (M4 unless METAL_TOP_LAYER says otherwise) and the global
# route may end congested, for the detailed router works on the real shapes.
# Antenna cures are left out, since they add cells or move other wires.
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] && $::env(METAL_TOP_LAYER) ne "" ? $::env(METAL_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer
global_route -allow_congestion -guide_file $reports/metal_route.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -skip_antennas \
    -output_drc $reports/drc_metal.rpt -verbose 1

# Count what the router left
if {![file exists $reports/drc_metal.rpt]} { error "eco_metal: the router wrote no report" }
set markers 0
set file [open $reports/drc_metal.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $file
puts "eco_metal: $markers rule violations in the router's report"

# Check that the changed nets are routed and the held nets untouched
foreach name [dict keys $changed] {
    if {[[dict get $changed $name] getWire] eq "NULL"} { error "eco_metal: $name has no wire after routing" }
}
set left_shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { error "eco_metal: held net [$net getName] got a regular wire" }
    foreach special [$net getSWires] { incr left_shapes [llength [$special getWires]] }
}
if {$left_shapes != $held_shapes} {
    error "eco_metal: held nets have $left_shapes special shapes after routing, $held_shapes before"
}

write_def $flow_dir/routed.def
puts "eco_metal: wrote $flow_dir/routed.def"
if {$markers > 0} { error "eco_metal: the router left $markers rule violations" }
