# Slack of the pins that a metal-only change could take

# Time the DEF as the ECO stage does
source [file dirname [info script]]/../flow/eco_metal_timing.tcl

proc slack_of {pin check} {
    set value [get_property $pin slack_$check]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return none }
    return [format %.3f $value]
}

# Sort the cells by kind on their masters in the database
# Fill and taps have no timing view, so the timer cannot read their masters.
set kinds [dict create sram {} gate {} flop {}]
set master_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set master_of [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
}
foreach inst [get_cells *] {
    set master [dict get $master_of [get_full_name $inst]]
    if {[string match fakeram* $master]} {
        dict lappend kinds sram $inst
    } elseif {[regexp {^(NAND2|NOR2|AND2|AOI22|OAI22|AO22|INV)x} $master]} {
        dict lappend kinds gate $inst
    } elseif {[string match SDFHx1_* $master]} {
        dict lappend kinds flop $inst
    }
}

# List the worst hold and setup slack over both modes at each pin
set out [open $reports/candidates_$corner.tsv w]
puts $out "kind\tinstance\tmaster\tpin\tnet\thold_ps\tsetup_ps"
foreach kind {sram gate flop} {
    foreach inst [dict get $kinds $kind] {
        set master [dict get $master_of [get_full_name $inst]]
        set pins {}
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {($kind eq "sram" && $direction eq "input" && $name ne "clk") ||
                ($kind eq "gate" && $direction eq "output") ||
                ($kind eq "flop" && $name in {D QN})} {
                lappend pins $pin
            }
        }
        foreach pin $pins {
            # An open pin gives an empty net handle, which has no name
            if {[catch {get_full_name [get_nets -quiet -of_objects $pin]} net_name]} { set net_name "" }
            puts $out [join [list $kind [get_full_name $inst] $master [get_property $pin lib_pin_name] $net_name \
                [slack_of $pin min] [slack_of $pin max]] \t]
        }
    }
}
close $out
puts "metal_candidates: [llength [dict get $kinds sram]] SRAMs, [llength [dict get $kinds gate]] gates,\
    [llength [dict get $kinds flop]] flops in $reports/candidates_$corner.tsv"
