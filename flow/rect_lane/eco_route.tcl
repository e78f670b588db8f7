# rect_lane ECO: routing of the touched nets alone, in a scratch session
#
# The scratch DEF holds every other signal net as a special net with its own metal,
# which the router neither moves nor reroutes. Only its wires of the touched nets
# are taken back into the patched DEF.

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [flow::result eco_2_scratch.def]
set block [ord::get_db_block]

set touched {}
set names [open [flow::result eco_touched.txt]]
foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco route: touched net $name is missing or special in the scratch session"
    }
    lappend touched $net
}
close $names

# Nothing else may be left for the router.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && $net ni $touched} {
        error "eco route: net [$net getName] has no wires and is not a touched net"
    }
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [flow::report eco_2_congestion.rpt]
detailed_route -output_drc [flow::report eco_2_route_drc.rpt] -verbose 1

set violations [finish_route]
# The detailed router's report covers the whole block, the held nets' shapes too.
set report [open [flow::report eco_2_route_drc.rpt]]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file [flow::report eco_2_antennas.rpt]]
puts "eco route: $markers markers in the router's report, $violations left after finish_route, $antennas antenna violations"

# Lengths of the routed nets
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco route: [$net getName] has no wires after routing"
    }
    puts "eco net: [$net getName] [$wire getLength] dbu"
}
if {$markers || $violations} {
    error "eco route: the router left $markers markers in its report and $violations after finish_route"
}
# No cell may be added, so a net over an antenna rule takes a spare diode: name it
# in ECO_DIODE_NETS, and the connect stage joins the nearest cluster's diode.
if {$antennas} {
    error "eco route: $antennas nets break an antenna rule, as [flow::report eco_2_antennas.rpt] lists; give them to ECO_DIODE_NETS"
}
write_def [flow::result eco_2_routed.def]
