# Setup and hold of the paths that an ECO plan changes, on one final database and its
# extracted wires (ECO_PATHS_FROM): into each changed register, and out of each
# register that a new gate reads, worst setup at the slow corner and worst hold at
# the fast one. The lines are "eco path: FOLDER CHECK KIND REGISTER SLACK STARTPOINT ENDPOINT".

source flow/rect_lane/setup.tcl

set folder [flow::env ECO_PATHS_FROM]
set plan_file [flow::env ECO_PLAN]

define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $folder 6_final.odb]
set ::clock_tree_built 1
flow::read_constraints
foreach corner $repair_corners {
    read_spef -corner $corner [file join $folder 6_final_$corner.spef]
}

set into {}
set from {}
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
    switch -- [lindex $line 0] {
        target { lappend into [lindex $line 2] }
        leaf {
            if {[lindex $line 3] eq "register"} {
                lappend from [lindex $line 4]
            }
        }
    }
}
close $plan
if {![llength $into]} {
    error "eco paths: the plan names no changed register"
}

proc register_cell {name} {
    set cells [get_cells -quiet [string map {[ {\[} ] {\]}} $name]]
    if {[llength $cells] != 1} {
        error "eco paths: register $name matches [llength $cells] cells"
    }
    return $cells
}

proc data_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            return $pin
        }
    }
    error "eco paths: [get_full_name $cell] has no D pin"
}

proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1]
    if {![llength $paths]} {
        error "eco paths: no path for $arguments"
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {check delay corner} {setup max slow hold min fast} {
    foreach register $into {
        set pin [data_pin [register_cell $register]]
        puts "eco path: $folder $check into $register [worst [list -to $pin -path_delay $delay -scene $corner]]"
    }
    foreach register $from {
        set cell [register_cell $register]
        puts "eco path: $folder $check from $register [worst [list -from $cell -path_delay $delay -scene $corner]]"
    }
}
