# Routing

set stage_input 5_cts.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set block [ord::get_db_block]
file mkdir $reports_dir/route

# Let the port budgets follow the tree
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep signals on M2 to M7 and clock trunks on M4 and above
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route globally
# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_report_file $reports_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global routes before repair"
report_corner_slack $reports_dir/route/corners_global.rpt

# Repair on the global routes
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route: global routes after repair"
report_corner_slack $reports_dir/route/corners_repaired.rpt

# Repair antennas
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7.
set antennas [check_antennas -report_file $reports_dir/route/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Fill the rows
# Decap cells go in before detailed routing, because placed after it they can break spacing to wires.
# Every row is filled, as the design rule deck expects, and each gap takes the threshold of its
# neighbours, so fill comes in all three.
set fill_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_*
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Route in detail
detailed_route -output_drc $reports_dir/route/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
global_connect
set antennas [check_antennas -report_file $reports_dir/route/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Write the routes
# The database is written ahead of extraction, which drops the router's patches.
write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def

# Time the extracted routes
time_extracted_routes $results_dir/6_route.spef
puts "route: extracted routes"
write_stage_reports route
report_corner_slack $reports_dir/route/corners.rpt
