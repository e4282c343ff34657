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

# Corner whose reference register the port budgets count from
# Empty: the constraints' helper picks the register nearest the mean clock
# arrival over both corners loaded, at the time the constraints are read, as
# the released layouts were built. A corner name (the low-power revision's
# PORT_REFERENCE=ff): the helper sees that corner's scene alone, as in
# sign-off's sessions of one corner, and the constraints are read again once
# the session has its wires, so the port budgets count from the register that
# sign-off picks. One reference serves both corners, so setup at the other
# corner counts from that register's arrival there.
set port_reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : ""}]
set scan_enable_free 0

# Read a mode's constraints, with the port reference above
proc read_constraints {mode} {
    set file constraints/$::sdc_name\_$mode.sdc
    if {$::port_reference eq ""} {
        read_sdc $file
        return
    }
    rename ::sta::scenes ::sta::scenes_all
    proc ::sta::scenes {} {
        set found {}
        foreach scene [::sta::scenes_all] {
            if {[$scene name] eq $::port_reference} { lappend found $scene }
        }
        return $found
    }
    set status [catch {read_sdc $file} result options]
    rename ::sta::scenes {}
    rename ::sta::scenes_all ::sta::scenes
    if {$status} { return -options $options $result }
    if {[llength [lsearch -all -exact [lmap scene [sta::scenes] { $scene name }] $::port_reference]] != 1} {
        error "read_constraints: no scene $::port_reference for the port reference"
    }
    if {$::scan_enable_free} { unset_case_analysis [get_ports scan_en] }
}

# Read the constraints again once the session's wires are in place
# Only with a port reference corner, and then it returns 1: the caller times
# the wires again, since an output load set after them is timed wrongly until
# they are read or estimated anew. The released layouts keep the reference
# read before the wires, and 0 comes back.
proc refresh_port_reference {} {
    if {$::port_reference eq ""} { return 0 }
    read_constraints func
    puts "port_reference: budgets count from sign-off's register at $::port_reference"
    return 1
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
    read_constraints $mode
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Extract the routed wires and time with them
# The extraction reaches the timer through a SPEF file, as at sign-off.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    if {[refresh_port_reference]} { read_spef $spef }
}

# Time the scan paths in the functional session
# scan_en stays a free input here, so that the shift paths from QN to SI are
# timed and repaired for hold along with the functional ones.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set ::scan_enable_free 1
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
