# Placement

set stage_input 3_pdn.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

# Clock the unit gates early
# The unit gates sit at the root of core_clk, about one insertion delay ahead of the registers that
# drive their enables. Ideal clocks hide that, so placement and repair time the gates unit_gate_lead
# earlier. Each gated clock is set back to no latency, or the gate's would pass on to every register
# below it.
foreach inst [unit_clock_gates] {
    set_clock_latency -$unit_gate_lead [get_pins "[$inst getName]/CLK"]
    set_clock_latency 0 [get_pins "[$inst getName]/GCLK"]
}

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains and buffer scan_en
scan_stitch_chains
scan_buffer_enable

# Settle the scan cells into the placement
global_placement -incremental -density $place_density

# Repair slew, load and setup
estimate_parasitics -placement
repair_design
# A cloned gate adds a sink to each register that feeds it, and registers may drive only 24.
repair_timing -setup -skip_gate_cloning

# Legalize and tie the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# Write the placement
estimate_parasitics -placement
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
write_stage_reports place 1
