# Baseline floorplan of the compact derivative

# Take the base's floorplan on the compact's outline
# The macro group stays at the centre and the target density at 0.55, which
# the review of the plan expects to fail.
source [file dirname [info script]]/outline.tcl
