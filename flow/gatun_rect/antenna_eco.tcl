# Gatun-RECT top: antenna repair on the routed database

source [file join [file dirname [info script]] setup.tcl]

top::load 5_2_route
set block [ord::get_db_block]

# Nets to repair
# The list comes from OpenROAD's antenna check on the routed DEF, which, unlike
# the router's own check, gives no credit to a diode that only a higher metal
# joins to the gate (R08). Each gate on such a net gets a diode beside it, and
# the detailed route joins the new diode to the net where it is nearest, below
# the long wire's layer.
set channel [open [flow::env ANTENNA_NETS [flow::result 5_2_antenna_nets.txt]]]
set names [split [string trim [read $channel]]]
close $channel
puts "antenna_eco: [llength $names] nets to repair"

if {[llength $names]} {
    remove_fillers
    set diode [[ord::get_db] findMaster $antenna_cell]
    set added 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna_eco: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} {
                continue
            }
            set box [$iterm getBBox]
            set guard [odb::dbInst_create $block $diode "antenna_eco_$added"]
            [$guard findITerm A] connect $net
            $guard setLocation [$box xMin] [$box yMin]
            $guard setPlacementStatus PLACED
            incr added
        }
    }
    puts "antenna_eco: $added diodes added"
    detailed_placement
    check_placement -verbose
    filler_placement $fill_cells
    global_connect

    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc [flow::report antenna_eco_drc.rpt] -verbose 1
    set markers [detailed_route_num_drvs]
    set opens [check_wiring]
    if {$markers || $opens} {
        error "antenna_eco: $markers router markers, $opens wiring faults after the repair"
    }
}

estimate_parasitics -global_routing
top::report_stage 5_3_antenna
flow::save 5_3_antenna
