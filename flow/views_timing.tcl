# Timing view of one corner

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corners.tcl

# Load one corner alone
# With several corners loaded, the fast view took the slow corner's
# clock-to-output, which hides hold misses in the parent.
set corner $::env(VIEW_CORNER)
set views $flow_dir/views
set work $flow_dir/views_work
file mkdir $work
read_db $flow_dir/final.odb
foreach lib [corner_liberty $corner] {
    read_liberty $lib
}
read_spef $views/$top.spef

# Time the functional mode without the input drivers
# write_timing_model would count the assumed driver into every arc from an
# input, so the parent adds its own drivers instead.
set ::clock_tree_built 1
set sdc [open constraints/$sdc_name\_func.sdc]
set kept [open $work/$top\_func_model.sdc w]
while {[gets $sdc line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $kept $line
    }
}
close $sdc
close $kept
read_sdc $work/$top\_func_model.sdc

# Write the model
set model $views/$top\_$corner.lib
write_timing_model -library_name $top\_$corner $model

# Give the model the die area
# The written area is that of the cells, and the parent budgets by the die.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set file [open $model]
set text [read $file]
close $file
set cell_area "(cell \\(\"?$top\"?\\) \\{\\s*area : )\[0-9.eE+-\]+;"
if {[regsub $cell_area $text "\\1$area;" text] != 1} { error "views_timing: no area of cell $top in $model" }
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: timing model of $corner in $model, area $area um2"
