# Outline of the compact derivative

# Size the die for 55% of the first netlist
# The die is the 2:1 rectangle on the row and site grid whose core, 1.08 um in
# from each edge, holds the first netlist's 6,214.1 um2 of cells and
# 1,168.3 um2 of macros at 55%. 309 rows give a die of 166.86 x 83.43 um
# (13,921 um2) and a core of 164.70 x 81.27 um at 55.2%; 310 rows would give
# 54.8%.
set floor(die_width) 166.86
set floor(die_height) 83.43
set floor(target_utilization) 55

# Stop on a netlist that has outgrown the locked outline
set floor(max_utilization) 0.56
