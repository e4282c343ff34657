# Placed netlist for the equivalence check

# Drop the scan outputs, which the RTL ties low, and the taps, which have no
# function.
read_db $::env(FLOW_DIR)/6_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQ_DIR)/in/net.v
