# Macro clock gates of the low-power revision at one corner
#
# For each gate that drives SRAM clock pins: the gate's output transition,
# the slew and arrival at its macros' clock pins against the registers' mean
# arrival, the setup and hold slack at the gate's enable, and the worst hold
# slack at its macros' inputs. One session a corner, on the sign-off
# parasitics, as sign-off times it.

set corner $::env(GATE_CORNER)
set def_file $::env(GATE_DEF)
set spef_file $::env(GATE_SPEF)
set table_file $::env(GATE_TABLE)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(GATE_SDC)
set gate_pattern {*_cg.u_icg}

set table [open $table_file w]
proc say {text} {
    puts "gate_report: $text"
    puts $::table $text
}
proc stop {text} {
    say "$::corner: FAIL $text"
    close $::table
    exit 1
}

# Read the layout, the corner's libraries, the constraints and the parasitics
if {![file exists $def_file]} { stop "no DEF $def_file" }
if {![file exists $spef_file]} { stop "no SPEF $spef_file" }
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef] {
    read_lef $platform/lef/$lef
}
read_def $def_file
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# Follow a gate's output through the clock buffers to the macro clock pins
proc macro_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[macro_clock_pins [$output getNet]]
                }
            }
        } else {
            lappend found "nonmacro:[$inst getName]"
        }
    }
    return $found
}

proc slack_ps {pin side} {
    set value [get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "" || $value eq "INF"} { return "untimed" }
    format %.1f [expr {$value}]
}

# The registers' mean clock arrival, as the clock report measures it
set arrivals {}
foreach pin [all_registers -clock clk_det -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} { stop "no registers on clk_det" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

say "$corner corner, $def_file, parasitics $spef_file, register mean arrival [format %.1f $mean] ps"
say [format "%-40s %5s %8s %8s %8s %8s %8s %8s %8s" gate pins "out tran" "pin slew" "pin arr" "arr-mean" \
    "en setup" "en hold" "sram hold"]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $gate_pattern [$inst getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set pins [macro_clock_pins $out]
    set macros [lsearch -all -inline -not -glob $pins nonmacro:*]
    if {![llength $macros]} continue
    if {[llength $macros] != [llength $pins]} { stop "[$inst getName] drives cells other than macros: $pins" }
    incr gates
    set name [$inst getName]
    set gclk [get_pins "$name/GCLK"]
    set transition [get_property $gclk slew_max]
    set slews {}
    set pin_arrivals {}
    set hold {}
    foreach pin $macros {
        lappend slews [get_property [get_pins $pin] slew_max]
        lappend pin_arrivals [get_property [get_pins $pin] arrival_max_rise]
        set macro [file dirname $pin]
        foreach input [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
            if {[get_name $input] eq "clk"} continue
            set value [get_property $input slack_min]
            if {$value ne "" && $value ne "INF"} { lappend hold $value }
        }
    }
    set latest [tcl::mathfunc::max {*}$pin_arrivals]
    say [format "%-40s %5d %8.1f %8.1f %8.1f %8.1f %8s %8s %8.1f" $name [llength $macros] $transition \
        [tcl::mathfunc::max {*}$slews] $latest [expr {$latest - $mean}] [slack_ps $name/ENA max] \
        [slack_ps $name/ENA min] [tcl::mathfunc::min {*}$hold]]
}
if {$gates == 0} { stop "no clock gate drives a macro clock pin" }
say "times in ps; pin slew and arrival are the worst of the gate's macro clock pins, sram hold the worst of their inputs"
close $table
exit 0
