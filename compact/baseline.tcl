# Floorplan settings of the compact derivative's baseline run
# The base's floorplan scripts on the compact's outline: the macro group at
# the centre of the core and the base's global target density of 0.55. The
# plan's review expects this case to fail; its run shows where and by how
# much. Sourced by flow/kit.tcl through FLOOR_SETTINGS.
source [file dirname [info script]]/outline.tcl
