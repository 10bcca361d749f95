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
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route globally
# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_report_file $reports_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global routes before repair"
report_corner_slack $reports_dir/route/corners_global.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
# A cloned gate adds a sink to each register that feeds it, and registers may drive only 24.
repair_timing -setup -skip_gate_cloning

# Give back SLVT where no path needs it
# The clock tree stage repairs by its worst end and swaps cells to SLVT on paths that met as well, which
# took the SLVT share from 4.11 % to 7.12 % in release 1.0 (run route-4). SLVT leaks about eight times as
# much as LVT.
recover_slvt $recover_setup_margin
repair_hold $hold_margin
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

# Fill the rows and route in detail
fill_rows
route_in_detail route

# Check the antennas again on the final wires
set antennas [check_antennas -report_file $reports_dir/route/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Extract the routes
time_extracted_routes $results_dir/6_route.spef

# Find the buffers between each clock port and its tree
set chains {}
foreach clock [all_clocks] {
    set chain {}
    set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} break
        lappend chain $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    dict set chains [get_name $clock] $chain
}

# Trim the balance chains on the extracted routes
# The estimates price the long core_clk trunks some 35 ps slower than they route, so the chain that
# delays cfg_clk comes out too long. Its buffers change threshold in place, which keeps every wire.
# The clock with the shortest chain is the reference, and each buffer beyond that length may move.
set flavours {R L SL}
set reference [lindex [lsort -integer -stride 2 -index 1 [dict map {name chain} $chains {llength $chain}]] 0]
set target [mean_clock_arrival $reference ss]
set shortest [llength [dict get $chains $reference]]
dict for {name chain} $chains {
    set extra [expr {[llength $chain] - $shortest}]
    if {$extra == 0} continue
    set gap [expr {[mean_clock_arrival $name ss] - $target}]
    set step [expr {$gap > 0 ? 1 : -1}]
    set moved 0
    foreach inst [lrange $chain 0 [expr {$extra - 1}]] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} continue
        replace_cell [$inst getName] [lindex [get_lib_cells */$stem[lindex $flavours $index]] 0]
        set trimmed [expr {[mean_clock_arrival $name ss] - $target}]
        if {abs($trimmed) >= abs($gap)} {
            replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
            break
        }
        set gap $trimmed
        incr moved
    }
    puts [format "route: %d buffers of the %s chain trimmed, %.1f ps from %s at ss" $moved $name $gap $reference]
}

# Write the routes
# Extraction here keeps the router's patches, so the routes are written after the trim.
write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def

# Time the extracted routes
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "route: extracted routes"
write_stage_reports route
report_corner_slack $reports_dir/route/corners.rpt
