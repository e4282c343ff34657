# ASAP7 views for the layout

set top sova_detector
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

# Pick the constraints of the build: the base's, or a speed grade's
set sdc_name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : $top}]

# List the technology, cell and SRAM views
set kit_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_32x46.lef \
    $platform/lef/fakeram7_64x28.lef]

# Time at the slow corner, in the three thresholds that synthesis mixes
# The SRAMs have a typical view only, which the constraints derate.
set kit_liberty {}
foreach vt {LVT RVT SLVT} {
    lappend kit_liberty \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend kit_liberty $platform/lib/NLDM/fakeram_32x46.lib $platform/lib/NLDM/fakeram7_64x28.lib

# Load the libraries, a mode's constraints and the wire values for timing
proc read_timing {mode} {
    foreach lib $::kit_liberty { read_liberty $lib }
    read_sdc constraints/$::sdc_name\_$mode.sdc
    source $::platform/setRC.tcl
}

# Find instances by master name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Find the net of a port, making one if the port is unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove tie cells and buffers left driving nothing, and their idle nets
proc remove_idle_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set loaded 1 }
            }
            if {$loaded} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# Convert between microns and database units
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
