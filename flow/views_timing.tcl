# Timing view of one corner

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

# Load one corner alone
# With several corners loaded, the fast view took the slow corner's
# clock-to-output, which hides hold misses in the parent.
set corner $::env(VIEW_CORNER)
set views $flow_dir/views
read_db $flow_dir/final.odb
foreach lib [corner_liberty $corner] {
    read_liberty $lib
}

# Time the functional mode without the input drivers
# write_timing_model would count the assumed driver into every arc from an
# input, so the parent adds its own drivers instead.
set ::clock_tree_built 1
set sdc [open constraints/$top\_func.sdc]
set kept [open $views/$top\_func_view.sdc w]
while {[gets $sdc line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $kept $line
    }
}
close $sdc
close $kept
read_sdc $views/$top\_func_view.sdc
read_spef $views/$top.spef

# Write the model
write_timing_model -library_name $top\_$corner $views/$top\_$corner.lib
puts "views: timing model of $corner in $views/$top\_$corner.lib"
