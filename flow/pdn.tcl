# Power grid

source [file dirname [info script]]/kit.tcl

read_db $flow_dir/3_pins.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows. M5 straps every 5.4 um keep each rail
# segment within 2.7 um of a via stack, and M6 straps tie the M5 columns
# together. M7 straps every 4.32 um carry the current down from the block's
# supply pins, which the parent grid feeds on M7; at that pitch every SRAM,
# 6.08 um wide at least, has a strap of each supply over it. Signals stay on
# M1 to M7, so the grid ends there.
# The M7 straps are 0.544 um wide, the widest that the layer allows, because
# the delay macros in the north-east corner draw their current up to 5 um
# along them from the parent's nearest strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the rules want 45, so the
# cuts go on a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# Each SRAM draws its whole current through its M4 supply bars, which the core
# straps would cross only once or twice. Each macro gets its own denser M5 and
# M6 straps, joined to the core's M7 straps above. Its halo is narrower than
# the rows' keep-out, so the core straps still reach the ends of cut rows.
# The M6 straps stand every 1.35 um, so that each 6 um tall delay macro has
# four of each supply to the M7 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $floor(sram_m6_pitch) -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $flow_dir/4_pdn.odb
