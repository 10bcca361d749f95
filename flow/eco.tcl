# Routing ECO

set stage_input 6_route.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set block [ord::get_db_block]
file mkdir $reports_dir/eco

# Take the hold margin that the block keeps, or a test margin
# ECO_HOLD_MARGIN (ps) forces hold misses on a layout that meets timing, so that the repair and the
# incremental route can be tried. It is a test setting and never part of a build.
set hold_margin $eco_hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    puts "eco: test hold margin of $hold_margin ps"
}

# Time the routes on extracted parasitics
time_extracted_routes $results_dir/6_eco.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: extracted routes before repair"
report_corner_slack $reports_dir/eco/corners_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco/electrical_before.rpt

# Find what misses
set misses {}
foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    if {$setup < 0} {
        lappend misses [format "%s setup at %.1f ps" $corner $setup]
    }
    if {$hold < $hold_margin} {
        lappend misses [format "%s hold at %.1f ps, under the %s ps margin" $corner $hold $hold_margin]
    }
}
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]

# Find the clock nets whose registers see a slow edge
# Sign-off holds the clock slew at register pins to 60 ps at TT, which the flow does not time. A sink
# slew of 82.9 ps at SS read 61.4 ps at TT (run route-5), so the limit here is one at SS.
set slow_clock_drivers {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver ne "" && $worst > $clock_sink_slew_limit && [string match BUF* [[$driver getMaster] getName]]} {
        lappend slow_clock_drivers $driver
        lappend misses [format "clock slew %.1f ps at the registers of %s" $worst [$net getName]]
    }
}
if {$slew_misses > 0} {
    lappend misses "$slew_misses slew limits"
}
if {$load_misses > 0} {
    lappend misses "$load_misses capacitance limits"
}

# Pass the routes on where nothing misses
# The copies take the time of this run, or make would find them older than the stage's stamp.
if {[llength $misses] == 0} {
    puts "eco: nothing to repair, every limit is met at [join $corners { and }] (setup, hold with $hold_margin ps of margin, slew, capacitance)"
    foreach suffix {odb def} {
        file copy -force $results_dir/6_route.$suffix $results_dir/6_eco.$suffix
        file mtime $results_dir/6_eco.$suffix [clock seconds]
    }
    exit
}
foreach miss $misses {
    puts "eco: to repair, $miss"
}

# Take the fill out of the rows
remove_fillers

# Record every cell and net before the repair
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getName}]]
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::cells_before $name] &&
        [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Drive the slow clock nets with the next larger buffer
foreach driver $slow_clock_drivers {
    set master [[$driver getMaster] getName]
    set index [lsearch $clock_buffer_sizes [regsub {_ASAP7_75t_\w+$} $master {}]]
    if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
        error "eco: no larger clock buffer than $master for [$driver getName]"
    }
    regexp {_ASAP7_75t_\w+$} $master suffix
    set larger [lindex $clock_buffer_sizes [expr {$index + 1}]]$suffix
    replace_cell [$driver getName] [lindex [get_lib_cells */$larger] 0]
    puts "eco: [$driver getName] from $master to $larger"
}

# Repair on the extracted routes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_design
# A cloned gate adds a sink to each register that feeds it, and registers may drive only 24.
repair_timing -setup -skip_gate_cloning
repair_hold $hold_margin

# Legalize the new, resized and moved cells alone
# The cells that repair left alone are locked meanwhile, so their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved
set touched {}
set added 0
set altered 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    if {[dict exists $cells_before [$inst getName]]} {
        incr altered
    } else {
        incr added
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] ||
            [dict get $nets_before $name] ne [lsort [lmap pin [$net getITerms] {$pin getName}]]} {
        dict set touched $name $net
    }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $altered resized or moved, [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco/congestion.rpt

# Fill the rows and route in detail, as the routing stage does
fill_rows
route_in_detail eco

# Extract the new routes and write them
time_extracted_routes $results_dir/6_eco.spef
write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def

# Time the extracted routes
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: extracted routes after repair"
write_stage_reports eco
report_corner_slack $reports_dir/eco/corners.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco/electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
