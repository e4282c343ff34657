# Floorplan settings of the compact derivative

source [file dirname [info script]]/outline.tcl

# Place the macro group by the area split
# The units west of the group (input stage, tables, branch metrics, ACS and
# best-state tree) hold about 4,900 um2 of cells, which need about 96 um of
# rows at 60%. The west column stands at x = 99 um, which leaves 28.5 um east
# of the east column's keep-out for the delay macros and the output stage.
set floor(macro_west_x) 99.0

# Raise the density and pad the ACS
# The cells fill about 55% of the free rows from the start, so the base's
# target of 0.55 would spread every region to that. The ACS state registers
# and their fan-in cones get one site on each side, so that the array keeps
# about the base's density while the rest packs tighter.
set floor(density) 0.68
set floor(padding) {
    {{u_front.u_acs.g_state*} 1 1}
}

# Keep the fixed base's pin order
set floor(pin_plan) [file dirname [info script]]/pins.txt
