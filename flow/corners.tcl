# Timing corners of the layout

# List the cell views of one corner (SS, TT or FF) in the three thresholds
# The SRAMs have a typical view only, which serves every corner and which the
# constraints derate.
proc corner_liberty {corner} {
    set libs $::platform/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $libs/fakeram_32x46.lib $libs/fakeram7_64x28.lib
    return $files
}

# Load the slow and fast corners, a mode's constraints and the wire values
# The clock wires are estimated on M5, where the tree is routed, and not at
# the platform's clock value, which is nearly three times as resistive.
proc read_corners {mode {corners {ss ff}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_liberty [string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc constraints/$::sdc_name\_$mode.sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Extract the routed wires and time with them
# The extraction reaches the timer through a SPEF file, as at sign-off.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Time the scan paths in the functional session
# scan_en stays a free input here, so that the shift paths from QN to SI are
# timed and repaired for hold along with the functional ones.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# Print slack and clock arrival at each corner
proc report_corners {stage} {
    foreach scene {ss ff} {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        report_clock_latency -scenes $scene -include_internal_latency
        report_clock_skew -scenes $scene
    }
}

# Count placed cells by kind
# Clock cells are those that drive a clock net; taps, fillers and macros are
# counted apart from the placed cells.
proc report_cell_counts {stage} {
    set counts [dict create cells 0 clock 0 hold 0 taps 0 fillers 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match TAPCELL* $name]} {
            dict incr counts taps
        } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fillers
        } else {
            dict incr counts cells
            if {[string match hold* [$inst getName]]} { dict incr counts hold }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    dict incr counts clock
                    break
                }
            }
        }
    }
    puts [format "%s: placed cells %d (clock %d, hold buffers %d), taps %d, fillers %d, macros %d" $stage \
        {*}[dict values $counts]]
    report_design_area
}
