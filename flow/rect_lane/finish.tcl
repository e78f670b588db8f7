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

# Parasitics by corner
# The kit's extraction rules hold one nominal model, so the slow and fast files
# scale its capacitance by 1.12 and 0.88, the factors that sign-off applies.
set nominal [open [flow::result 6_final.spef]]
set text [read $nominal]
close $nominal
if {[string first "*C_UNIT 1 PF\n" $text] < 0} {
    error "finish: no *C_UNIT 1 PF line in [flow::result 6_final.spef]"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set spef [open [flow::result 6_final_$corner.spef] w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF\n" "*C_UNIT $scale PF\n"] $text]
    close $spef
}

# Constraints of the shift mode, with the tree's port budgets resolved. This comes
# last, because the new mode replaces the functional one.
read_sdc -mode shift $shift_sdc
write_sdc -mode shift [flow::result 6_final_shift.sdc]
