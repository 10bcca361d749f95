# Power grid

set stage_input 2_floorplan.odb
source [file join [file dirname [info script]] common.tcl]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch $upper_strap_pitch \
    -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch \
    -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -offset 5.0

# Join the layers
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8m9_cut_pitch

# Strap the SRAMs
# M5 straps cross the macros' M4 supply rails, which run the full width of every SRAM.
define_pdn_grid -name sram -macro -cells [list $bank_master $depth_master $lead_master] -grid_over_pg_pins \
    -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build and check the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the grid
write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
write_stage_reports pdn
