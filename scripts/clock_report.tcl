# Clock tree report

set report_dir [file dirname [file normalize [info script]]]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "[file dirname $report_dir]/build/ptw"}]

# Take the latest stage with a tree
if {![info exists ::env(CHECK_DESIGN)]} {
    foreach stage {6_final.odb 6_route.odb 5_cts.odb} {
        if {[file isfile $results_dir/$stage]} {
            set ::env(CHECK_DESIGN) $results_dir/$stage
            break
        }
    }
}
if {![info exists ::env(CHECK_DESIGN)]} {
    error "no stage with a clock tree in $results_dir"
}

# Port register window
# Registers on port paths must lie within 5 % of the period of the mean arrival, or 30 ps where that is more.
set port_window_share 0.05
set port_window_least 30.0

source [file join $report_dir load_design.tcl]

# Add the fast corner
# Both corners share the macros' typical views.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set macro_libraries [lsearch -all -inline -not $slow_libraries *_SS_*]
set fast_count 0
foreach vt $vt_flavours {
    foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty [require_file [string map {_SS_ _FF_} $library] "FF Liberty"]
        incr fast_count
    }
}
set fast_libraries [concat [lmap library [get_libs *_FF_*] {get_name $library}] $macro_libraries]
define_scene ss -liberty $slow_libraries
define_scene ff -liberty $fast_libraries
puts "check: $fast_count FF Liberty files, corners [lmap scene [sta::scenes] {$scene name}]"

# Estimate or extract the wires
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef_file clock_report.spef]
    write_spef $spef_file
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef_file
    }
    file delete $spef_file
    puts "check: parasitics extracted from the routes"
} else {
    estimate_parasitics -placement
    puts "check: parasitics estimated from the placement"
}

# Read the constraints behind the tree
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/ptw_func.sdc"}]
set ::clock_tree_built 1
read_sdc [require_file $sdc_file "constraints"]
puts "check: constraints $sdc_file"

# Tell whether a cell drives a clock, as a clock gate or a tree buffer does
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# Gather each register's latency, midway between early and late
proc sink_latencies {clock scene} {
    set name [get_name $clock]
    set head "($name ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [drives_clock $cell]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Find the registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne "NULL" && $pin ne ""} {
        dict set port_registers [get_full_name $pin] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name $pin] 1
    }
}
puts "check: [dict size $port_registers] registers on port paths"

# Measure each tree at each corner
puts ""
puts [format "%-9s %-6s %6s %8s %8s %8s %7s %6s %8s %7s  %s" clock corner sinks min mean max spread ports offset window worst]
set failed 0
set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set window [expr {max($port_window_share * [get_property $clock period], $port_window_least)}]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set latencies [sink_latencies $clock $scene]
        if {[dict size $latencies] == 0} {
            puts "$name at $scene: no register is clocked through a tree"
            incr failed
            continue
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $scene $name $mean
        set offset 0.0
        set worst -
        set ports 0
        dict for {pin latency} $latencies {
            if {![dict exists $port_registers $pin]} continue
            incr ports
            if {abs($latency - $mean) > $offset} {
                set offset [expr {abs($latency - $mean)}]
                set worst $pin
            }
        }
        set verdict [expr {$offset <= $window ? "" : " over"}]
        puts [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %7.1f %6d %8.1f %7.1f  %s%s" $name $scene [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $ports $offset $window $worst $verdict]
        if {$offset > $window} {
            incr failed
        }
    }
}

# Compare the two trees
puts ""
foreach scene [dict keys $means] {
    set trees [dict get $means $scene]
    if {[dict size $trees] == 2} {
        lassign [dict keys $trees] first second
        puts [format "tree difference at %s: %s minus %s is %.1f ps" $scene $first $second \
            [expr {[dict get $trees $first] - [dict get $trees $second]}]]
    }
}

# Time the unit gates' enables at each corner
# The enable from core_rst_n reaches a unit gate at the root of core_clk almost a whole insertion delay
# later in the cycle than it reaches a register, so it is the tightest path into the gated trees.
set enable_pins [get_pins -quiet $unit_gate_enable_pins]
if {[llength $enable_pins] == 0} {
    puts "clock report: FAIL, no pin matches the unit gate enables $unit_gate_enable_pins"
    exit 1
}
puts ""
set enable_failed 0
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set worst inf
    set where -
    foreach path [find_timing_paths -to $enable_pins -path_delay max -scenes $scene -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst == inf} {
        puts "unit gate enables at $scene: no timed path reaches them"
        incr enable_failed
        continue
    }
    puts [format "unit gate enables at %s: %d pins, worst setup slack %.1f ps at %s" $scene [llength $enable_pins] $worst $where]
    if {$worst < 0} {
        incr enable_failed
    }
}

# Report the verdict
if {$failed > 0} {
    puts "clock report: FAIL, $failed tree and corner pairs outside the port register window"
    exit 1
}
if {$enable_failed > 0} {
    puts "clock report: FAIL, a unit gate's enable misses setup or is untimed at $enable_failed corners"
    exit 1
}
puts "clock report: PASS"
