# ASAP7 views for the layout

set top sova_detector
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

# Pick the constraints of the build: the base's, or a speed grade's
set sdc_name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : $top}]

# Floorplan settings of the build
# The base's values stand here. A configuration with an outline of its own
# names a settings file in FLOOR_SETTINGS, which overrides some of them.
#   die_width, die_height   outline in um, on the row and site grid
#   max_utilization         ceiling at the floorplan
#   target_utilization      the utilization the outline was sized for, in %
#   macro_west_x            x of the west traceback column, or "" to centre the group
#   channel                 width of the traceback channel in um
#   density                 global placement target density
#   padding                 list of {instance-pattern left right} site padding
#   sram_m6_pitch           pitch of the M6 straps over the SRAMs
#   pin_plan                file of the base's pin order, or "" to let the pins be placed freely
array set floor {
    die_width 182.52
    die_height 91.26
    max_utilization 0.47
    target_utilization 46
    macro_west_x ""
    channel 24.0
    density 0.55
    padding {}
    sram_m6_pitch 1.35
    pin_plan ""
}
if {[info exists ::env(FLOOR_SETTINGS)] && $::env(FLOOR_SETTINGS) ne ""} {
    source $::env(FLOOR_SETTINGS)
}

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
# Spare cells are dont_touch and stay.
proc remove_idle_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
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

# Collect registers by name pattern and the logic of their fan-in cones
# Synthesis names combinational cells by number, so a unit's logic is found
# from its registers: each register's D input is traced back through
# combinational cells up to other registers, macros or ports. Returns dbInst
# handles, registers first.
proc register_cone {patterns} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set found $name $inst
                lappend queue $inst
                break
            }
        }
    }
    if {[llength $queue] == 0} { error "register_cone: no instance matches $patterns" }
    while {[llength $queue] > 0} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match {SDF*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
                set name [$cell getName]
                if {[dict exists $found $name]} continue
                dict set found $name $cell
                lappend queue $cell
            }
        }
    }
    return [dict values $found]
}
