# Gatun-RECT top: repair round on the final database, timed with sign-off's parasitics

source [file join [file dirname [info script]] setup.tcl]

top::load 6_final
set parasitics [flow::env ECO_PARASITICS build/signoff/gatun_rect/parasitics]
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
top::report_stage 7_eco_start

# Repair
# Fill leaves the rows so that new and resized cells find room, and goes back
# before the detailed route, which then routes every net whose pins changed.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [flow::report eco_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file [flow::report eco_antenna.rpt]]
set opens [check_wiring]

# Checks and results
flow::require_supplies eco
flow::save 7_eco
write_verilog [flow::result 7_eco.v]
extract_parasitics -ext_model_file $rc_rules -for_timing
top::report_stage 7_eco
puts "7_eco: $markers router markers, $antennas antenna violations, $opens wiring faults"
