# Metal-only ECO: netlist and rule check of the final DEF

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/routing.tcl

foreach lef $kit_lefs { read_lef $lef }
read_def $flow_dir/final.def
set reports $flow_dir/reports
file mkdir $reports

# Write the netlist as the flow's final stage does
write_verilog $flow_dir/final.v
puts "eco_metal: wrote $flow_dir/final.v"

# Check the whole routed design against the rules
# The check covers every net, so a marker that the start DEF already had
# fails the stage too.
set markers [check_routes $reports/drc_metal_final.rpt]
puts "eco_metal: $markers rule violations in the final design"
if {$markers > 0} { error "eco_metal: the final design breaks the rules, see $reports/drc_metal_final.rpt" }
