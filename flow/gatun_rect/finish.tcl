# Gatun-RECT top: final database, netlist and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]

top::load 5_2_route

# Results
# They are written before extraction, which drops the router's patches from
# the database.
flow::save 6_final
write_verilog [flow::result 6_final.v]
write_sdc [flow::result 6_final.sdc]

# Timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
write_spef [flow::result 6_final.spef]
top::report_stage 6_final
