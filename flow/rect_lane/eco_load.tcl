# rect_lane ECO: the spliced DEF as the routed database of the finish stage

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [flow::result eco_3_spliced.def]
check_placement
flow::require_supplies eco
flow::save 5_route
