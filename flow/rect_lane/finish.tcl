# rect_lane final database, netlist and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow::load_corners 5_route $repair_corners

# Results
# They are written before extraction, which drops the router's patches from the
# database.
flow::save 6_final
write_verilog [flow::result 6_final.v]
write_sdc [flow::result 6_final.sdc]

# Timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
write_spef [flow::result 6_final.spef]
flow::report_corners 6_final $repair_corners
flow::report_clock 6_final $repair_corners
flow::report_port_skew 6_final $repair_corners $port_skew_limit \
    [list $sram_master {*}$clock_gates] $untimed_ports
