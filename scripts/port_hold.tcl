# Hold at the ports in the layout flow's own timing of its final database
#
# The flow's session as its timing ECO stage ends: both corners, the
# functional constraints with the flow's port reference (PORT_REFERENCE), the
# last extracted wires and scan_en free. Prints the worst hold slack at FF of
# the paths from each scan input and register-port input, and the reference
# register of each clock, for setting beside sign-off's.

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/corners.tcl

read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_corners func
free_scan_enable
set spef $::env(PORT_HOLD_SPEF)
if {![file exists $spef]} { error "port_hold: no SPEF $spef" }
read_spef $spef
if {[refresh_port_reference]} { read_spef $spef }

# The reference register of each clock's port budgets, as the constraints set it
set written [file join $flow_dir port_hold.sdc]
write_sdc $written
set file [open $written]
set text [read $file]
close $file
foreach {clock port} {clk_det smp_valid clk_cfg cfg_req} {
    if {![regexp "set_input_delay \\S+ -clock \\\[get_clocks \\{$clock\\}\\\] -min .*-reference_pin \\\[get_pins \\{(\\S+)\\}\\\] \\\[get_ports \\{$port\\}\\\]" $text -> pin]} {
        set pin none
    }
    puts "port_hold: reference of $clock: $pin"
}
set ports [concat [get_ports {scan_in[*]}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[0] cfg_wdata[1] cfg_wdata[2]
    cfg_wdata[3] cfg_wdata[4] cfg_wdata[5] cfg_wdata[6] cfg_wdata[7]}]]
foreach port $ports {
    set paths [find_timing_paths -from $port -path_delay min -scene ff -group_path_count 1]
    if {![llength $paths]} { error "port_hold: no hold path from [get_full_name $port]" }
    set path [lindex $paths 0]
    puts [format "port_hold: %-14s %8.2f ps to %s" [get_full_name $port] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
