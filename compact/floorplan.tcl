# Floorplan settings of the compact derivative
# Sourced by flow/kit.tcl through FLOOR_SETTINGS. The derivation of each
# value is in the specification, section "Compact derivative".
source [file dirname [info script]]/outline.tcl

# Macro group from the area split of the units west and east of it
# About 4,700 um2 of west logic (input stage, branch metrics, tables, ACS) at
# 60% needs about 96 um of rows, which puts the west column near x = 99 um and
# leaves about 28 um east of the east column's keep-out for the delay macros
# and the output stage.
set floor(macro_west_x) 99.0

# Densities
# The cells fill about 55% of the free rows from the start, so the base's
# target of 0.55 would spread every region to about 55% and leave nothing for
# the tree and repair where it is needed. The target is raised, and the ACS
# array (its state registers and their fan-in cones) is padded by one site on
# each side so that it keeps about the base's density.
set floor(density) 0.68
set floor(padding) {
    {{u_front.u_acs.g_state*} 1 1}
}

# Pins in the fixed base's order
set floor(pin_plan) [file dirname [info script]]/pins.txt
