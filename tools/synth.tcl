# Synthesis of sova_detector

# Take the top, RTL list, constraints, output folder and thread count
lassign $argv top file_list sdc_file out_dir threads
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner in three thresholds, macros last
set liberty {}
foreach vt {LVT RVT SLVT} {
    lappend liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty $libs/fakeram_32x46.lib $libs/fakeram7_64x28.lib
read_liberty $liberty

# Read the technology for wire estimates
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_32x46.lef $platform/lef/fakeram7_64x28.lef]
source $platform/setRC.tcl

# Bar cells that scan or routing cannot take
# DFFHQx4 is the only flop with a Q output and has no scan twin, so flops must
# map to DFFHQN, which the scan step swaps for SDFH. Scan flops stay out until
# then. The fractional drives and HB delay cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep registers as written
# The sign-off RTL check pairs registers with the RTL by name, so none may be
# merged, dropped for being constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $top $sources

# Read the functional constraints, which source the sign-off budget helper
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesize, keeping the inner stages for the equivalence check
# High effort also builds at medium effort and keeps the better. It takes
# about twice the time, well under a minute here, and came out 2 to 3% smaller
# than medium on the grade and the fixed base, whose medium builds differ from
# one text to the next by as much and can land above the outline's ceiling.
# A configuration whose netlist sits at its outline's utilization ceiling
# sets SYNTH_FOR_AREA, which builds for area as well as balanced and keeps
# the better.
set goal {}
if {[info exists ::env(SYNTH_FOR_AREA)] && $::env(SYNTH_FOR_AREA) eq "1"} {
    set goal {-goal area}
}
synthesize -stages $out_dir/stages -effort high {*}$goal

# Write reports and the netlist
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
