# Outline of the compact derivative
# The die is the 2:1 rectangle on the row and site grid (rows of 0.27 um,
# sites of 0.054 um) whose core, 1.08 um in from each edge, gives 55%
# utilization of the compact's first netlist: 6,210.4 um2 of cells and
# 1,168.3 um2 of macros need a core of 13,415 um2 at 55%. 309 rows give a die
# of 166.86 x 83.43 um (13,921 um2) and a core of 164.70 x 81.27 um
# (13,385 um2, 55.1%); 310 rows would give 54.8%. The derivation is in the
# specification, section "Compact derivative".
set floor(die_width) 166.86
set floor(die_height) 83.43
set floor(target_utilization) 55
# The first netlist stands at 55.1%; a netlist that grows past 56% no longer
# fits the outline that was locked for it.
set floor(max_utilization) 0.56
