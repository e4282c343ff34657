# Hand-off views

source [file dirname [info script]]/kit.tcl

read_db $flow_dir/final.odb
set views $flow_dir/views
file mkdir $views

# Write the netlist and the abstract
# Fill, taps and other cells without function stay out of the netlist.
write_verilog $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Extract the routed wires
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef

# Copy the constraints of both modes
foreach mode {func shift} {
    file copy -force constraints/$top\_$mode.sdc $views/$top\_$mode.sdc
}
puts "views: netlist, LEF, SPEF and constraints in $views"
