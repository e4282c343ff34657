# Placement checks

source [file dirname [info script]]/kit.tcl

set mode $::env(CHECK_MODE)
read_db $flow_dir/6_place.odb
foreach lib $kit_liberty { read_liberty $lib }
set failures {}

# Read the constraints, failing on any object that matches nothing
with_output_to_variable sdc_log { read_sdc constraints/${sdc_name}_$mode.sdc }
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
        lappend failures "constraint: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Find unclocked and unconstrained endpoints
# An endpoint that check_setup lists still counts as constrained where a
# set_max_delay times a path to it, as at the reset synchronizers.
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts -nonewline $setup_log
set heading ""
foreach line [split $setup_log \n] {
    if {[regexp -nocase {^warning: (.*)} $line -> heading]} {
        if {![string match "*unconstrained endpoint*" $heading]} { lappend failures "timing: $heading" }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoint*" $heading]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object] || ![llength [find_timing_paths -path_delay max -to $object]]} {
        lappend failures "timing: unconstrained endpoint $name"
    }
}

if {$mode eq "func"} {
    # Check legality of cells and macros
    if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

    # Check both supply nets and every supply pin
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend failures "supply $net: $message" }
    }
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
                if {$floating <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            }
        }
    }
    if {$floating > 10} { lappend failures "supply: [expr {$floating - 10}] more unconnected supply pins" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "checks ($mode): FAIL $failure" }
    exit 1
}
puts "checks ($mode): pass"
