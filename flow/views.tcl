# Hand-off views

source [file dirname [info script]]/kit.tcl

read_db $flow_dir/final.odb
set views $flow_dir/views
file mkdir $views

# List the cells without function
# Fill and taps have no Liberty view, so a timer reading the netlist would
# turn every one of them into a black box.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}

# Write the netlist and the abstract
write_verilog -remove_cells $physical_only $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Extract the routed wires
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
puts "views: netlist, LEF and SPEF of $flow_dir/final.odb in $views"
