# Scan flop swap

source [file dirname [info script]]/kit.tcl

# Read the power grid checkpoint
read_db $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [port_net scan_en]

# Swap functional flops for scan flops
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold; D, CLK and QN keep
# their nets. The ready flag's flops have an asynchronous clear and no scan twin,
# so they stay off the chains. Each SI takes its own QN until the chains are
# stitched after global placement, so no pin floats and no tie net spans the
# die.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "scan_swap: no scan twin for [$old_master getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block $name.scan_q]
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Open the clock gates while shifting
# A gate whose SE the RTL ties off takes scan_en, so that flops behind it
# shift; a gate that the RTL already drives is left alone.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set tied 1
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set tied 0 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 0 }
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}
# Drop the ties the gates no longer use and connect the new supply pins
remove_idle_drivers
global_connect

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan_swap: $swapped flops swapped, $gates clock gates opened by scan_en, $left flops left off the chains"

write_db $flow_dir/5_scan.odb
