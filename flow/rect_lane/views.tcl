# rect_lane views for the top: the abstract, or one corner's timing model

source [file join [file dirname [info script]] setup.tcl]

set view [flow::env VIEW]
set stage [flow::env LANE_VIEW_STAGE 6_final]

# Abstract
# Every layer that the lane uses is blocked over the whole lane, and the TopMetal1
# straps stay open as its supply pins.
if {$view eq "lef"} {
    read_db [flow::result $stage.odb]
    write_abstract_lef -bloat_occupied_layers [flow::result $design.lef]
    exit
}

# Timing model
# The top's own drivers stand in for set_driving_cell, which would otherwise count
# the lane's input driver into every arc of the model.
foreach lib [dict get $libs $view] {
    read_liberty $lib
}
read_db [flow::result $stage.odb]
set ::clock_tree_built [expr {$stage ne "3_place"}]
set source [open $sdc]
set text [read $source]
close $source
set view_sdc [flow::result views/${design}_func_views.sdc]
set copy [open $view_sdc w]
foreach line [split [string trimright $text \n] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $view_sdc
source $rc_settings

if {$::clock_tree_built} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design [flow::result ${design}_$view.lib]
