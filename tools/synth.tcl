# Synthesis for either level; settings come from the environment (tools.mk)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top     [setting SYNTH_TOP]
set results [setting SYNTH_RESULTS]
file mkdir $results

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty [setting SYNTH_LIBS]
read_lef [setting SYNTH_LEFS]
set_thread_count [setting SYNTH_THREADS]
set_dont_use [setting SYNTH_DONT_USE]

# Register rules
# Registers keep their RTL names and polarity, and constant or equal registers stay,
# so that the RTL check and eqcheck can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# SYNTH_ARRAYS bits names a bit of an unpacked array by its place in the whole array, as
# the RTL check reads it (u_newton.line[103] for line[0][25]), so that the lane's
# per-context arrays pair by name.
read_rtl -arrays [setting SYNTH_ARRAYS] -top $top {*}[setting SYNTH_RTL]
link_design

# Instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == [setting SYNTH_CLOCK_GATE]"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $results/stages

report_results > $results/synth.rpt
report_estimate >> $results/synth.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 10 > $results/synth_paths.rpt
write_netlist $results/$top.v
