# Design and libraries

source [file join [file dirname [file normalize [info script]]] paths.tcl]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Read the layers and cell outlines
# A stage that starts from a saved database has them already.
if {![info exists stage_input]} {
    foreach lef $lef_files {
        read_lef $lef
    }
}

# Read the slow corner
# Synthesis maps to LVT and RVT only. SLVT is read here so that timing repair can swap the few cells
# on the longest paths, and its share is checked against the quarter of the cells that the specification allows.
foreach library [concat [cell_liberty_files SS] [macro_liberty_files]] {
    read_liberty $library
}

# Load the design
if {[info exists stage_input]} {
    read_db $results_dir/$stage_input
} else {
    read_verilog $results_dir/1_synth.v
    link_design $design
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Bar cells that the layout must not add
# DFFHQx4 has no scan twin. Scan flops stay free, so repair can size those that drive long wires,
# and clock gates are left to the tree builder.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Repair hold at both corners to a margin (ps)
# The tool setup may add options of its own from a hook file that LAYOUT_HOOKS names, through the
# proc hold_repair_options; without the hook the repair is OpenROAD's alone.
proc hold_repair_options {} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
}

# Give back SLVT where no path needs it
# Each SLVT cell outside the clock network goes to LVT if every one of its pins keeps more setup slack
# than the margin (ps), and goes back otherwise. Cells with the most slack go first. Hold slack only grows.
# Clock gates, fill and taps stay as they are.
proc recover_slvt {margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem] || [regexp {^(ICG|FILL|DECAP|TAP)} [$master getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        set cell [get_cells [$inst getName]]
        lappend candidates [list $inst $stem [cell_setup_slack $cell]]
    }
    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst stem slack
        if {$slack <= $margin} {
            incr kept
            continue
        }
        set master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster ${stem}L]
        if {[cell_setup_slack [get_cells [$inst getName]]] <= $margin} {
            $inst swapMaster $master
            incr kept
        } else {
            incr swapped
        }
    }
    puts "recover: $swapped SLVT cells to LVT, $kept kept where a path needs them"
}

# Give the least setup slack at the pins of a cell
proc cell_setup_slack {cell} {
    set least inf
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Write a stage's timing, area and congestion figures
proc write_stage_reports {stage {congestion 0}} {
    set folder $::reports_dir/$stage
    file mkdir $folder
    puts "reports: $folder"
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/timing_setup.rpt
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $folder/timing_endpoints.rpt
    report_wns > $folder/wns.rpt
    report_tns > $folder/tns.rpt
    report_wns
    report_tns
    report_design_area
    report_design_area > $folder/utilization.rpt
    report_cell_usage > $folder/cells.rpt
    if {$congestion} {
        tee -file $folder/congestion.rpt {global_route -allow_congestion -verbose}
    }
}

# Fill every row
# Decap cells go in before detailed routing, because placed after it they can break spacing to wires.
# Every row is filled, as the design rule deck expects, and each gap takes the threshold of its
# neighbours, so fill comes in all three.
proc fill_rows {} {
    set masters {}
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend masters ${size}_ASAP7_75t_*
    }
    filler_placement $masters
    check_placement -verbose
    global_connect
}

# Route in detail, and stop on any marker the router leaves
proc route_in_detail {stage} {
    set report_file $::reports_dir/$stage/drc.rpt
    detailed_route -output_drc $report_file -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers 1] -verbose 1
    global_connect
    set report [open $report_file]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "$stage: $markers router violations"
    if {$markers > 0} {
        error "$stage: the router left $markers violations, listed in $report_file"
    }
}
