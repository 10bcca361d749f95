# Final database

set stage_input 6_eco.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
file mkdir $reports_dir/final

# Write the final database, DEF and netlist
# Cells without a Liberty view (taps, fill and decaps) stay out of the netlist.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $results_dir/6_final.v

# Extract the routes
time_extracted_routes $results_dir/6_final.spef

# Time both corners with the budgets on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_stage_reports final
report_corner_slack $reports_dir/final/corners.rpt
report_clock_latency > $reports_dir/final/clock_latency.rpt
report_clock_skew > $reports_dir/final/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final/electrical.rpt

# Give M8 and M9 their resistance
# The platform leaves the chip grid layers without one, which stops the drop analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate the static drop of each supply
# The supply is fed over the block pins on the M9 straps. The macros' Liberty gives 0.7 V, so the
# slow corner's 0.63 V is set by hand.
set supply_voltage 0.63
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    analyze_power_grid -net $net -corner ss -source_type STRAPS -error_file $reports_dir/final/grid_$net.rpt
}
