# Gatun-RECT top: hand-off views, the abstract or one corner's timing model

source [file join [file dirname [info script]] setup.tcl]

set view [flow::env VIEW]

# Abstract
if {$view eq "lef"} {
    read_db [flow::result 6_final.odb]
    write_abstract_lef -bloat_occupied_layers [flow::result $top.lef]
    exit
}

# Timing model
# One corner a session, or every model takes the slow clock-to-output. The
# neighbors' driving cell stays out of the SDC, or it is counted into every
# arc of the model.
foreach lib [dict get $libs $view] {
    read_liberty $lib
}
read_db [flow::result 6_final.odb]
set ::clock_tree_built 1
set source [open $sdc]
set text [read $source]
close $source
set view_sdc [flow::result views/${top}_views.sdc]
set copy [open $view_sdc w]
foreach line [split [string trimright $text \n] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $view_sdc
source $rc_settings
extract_parasitics -ext_model_file $rc_rules -for_timing
write_timing_model -library_name ${top}_$view -cell_name $top [flow::result ${top}_$view.lib]
