# Register stage use

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# Time the slow corner in functional mode
set sdc_file [file normalize [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/ptw_func.sdc"}]]
read_sdc [require_file $sdc_file "constraints"]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef [require_file $::env(SPEF_FILE) "parasitics"]
    set wires "parasitics from $::env(SPEF_FILE)"
} elseif {$design_kind eq "netlist"} {
    set wires "no wires, the netlist is not placed"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
puts "check: constraints $sdc_file, $wires"

set clock [get_clocks -quiet $stage_clock]
if {$clock eq ""} {
    error "the constraints define no clock $stage_clock"
}
set period [get_property $clock period]
set use_limit [expr {$stage_use_min * $period}]
puts [format "check: %s period %.3f ps, so a stage must use %.1f ps (%.0f%%)" \
    $stage_clock $period $use_limit [expr {100 * $stage_use_min}]]

# Find the unit of an instance name
proc unit_of {name} {
    set parts [split $name .]
    foreach pattern $::stage_units {
        set depth [llength [split $pattern .]]
        set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
        if {[llength $parts] > $depth && [string match $pattern $prefix]} {
            return $prefix
        }
    }
    return ""
}

# Name the register word of a flop, dropping the cell suffix and the bit index
proc word_of {name} {
    regsub {\$_[A-Za-z0-9_]*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# Collect the registers and SRAMs of each unit
set unit_cells [dict create]
set is_memory [dict create]
set cell_data_pins [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set unit [unit_of $name]
    if {$unit eq ""} {
        continue
    }
    dict lappend unit_cells $unit $name
    dict set is_memory $name [get_property $cell is_memory]
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni $scan_pins} {
            lappend data_pins $pin
        }
    }
    dict set cell_data_pins $name $data_pins
}
if {[dict size $unit_cells] == 0} {
    error "no register lies in the units $stage_units"
}
puts "check: units [join [lmap {unit cells} $unit_cells {format "%s (%d)" $unit [llength $cells]}] {, }]"

# Trace the register-to-register graph of each unit
set constant [dict create]
set fanin [dict create]
set constant_count 0
dict for {unit names} $unit_cells {
    set member [dict create]
    foreach name $names {
        dict set member $name 1
    }
    foreach name $names {
        set sources [lsort -unique [lmap cell [get_fanin -to [dict get $cell_data_pins $name] -flat -startpoints_only -only_cells] {
            get_full_name $cell
        }]]
        dict set fanin_all $name $sources
        set outer_sources {}
        foreach source $sources {
            if {$source ne "" && ![dict exists $member $source]} {
                lappend outer_sources $source
            }
        }
        dict set outside $name $outer_sources
        if {[llength $sources] == 0 || $sources eq [list $name]} {
            dict set constant $name 1
            incr constant_count
        }
    }

    # Keep the paths that make a stage
    # A flop that feeds back on itself, as an accumulator or a held value does, ignores the other bits of
    # its own register, so that the carries of an accumulator do not chain its bits into stages. Two
    # registers loaded straight from one outside register, such as the incoming valid bit, take their
    # pixel on the same edge, so a path between them is no stage either. Ports, the reset among them,
    # are no outside registers.
    foreach name $names {
        set sources [dict get $fanin_all $name]
        set holds [expr {$name in $sources}]
        set inside {}
        foreach source $sources {
            if {$source eq $name || ![dict exists $member $source]} {
                continue
            }
            if {$holds && [word_of $source] eq [word_of $name]} {
                continue
            }
            set shared 0
            foreach outer [dict get $outside $source] {
                if {$outer in [dict get $outside $name]} {
                    set shared 1
                    break
                }
            }
            if {!$shared} {
                lappend inside $source
            }
        }
        dict set fanin $name $inside
    }
}
puts "check: $constant_count registers only hold a constant and are left out"

# Group registers that feed each other in a loop, each group after its fan-in (Tarjan)
proc visit {name} {
    global visit_index lowest on_stack stack components next_index fanin constant
    set visit_index($name) $next_index
    set lowest($name) $next_index
    incr next_index
    lappend stack $name
    set on_stack($name) 1
    foreach source [dict get $fanin $name] {
        if {[dict exists $constant $source]} {
            continue
        }
        if {![info exists visit_index($source)]} {
            visit $source
            set lowest($name) [expr {min($lowest($name), $lowest($source))}]
        } elseif {[info exists on_stack($source)]} {
            set lowest($name) [expr {min($lowest($name), $visit_index($source))}]
        }
    }
    if {$lowest($name) == $visit_index($name)} {
        set component {}
        while 1 {
            set top [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            unset on_stack($top)
            lappend component $top
            if {$top eq $name} {
                break
            }
        }
        lappend components $component
    }
}

# Lift the nesting limit, because the walk goes one call deeper for each register along a chain.
interp recursionlimit {} 100000
set next_index 0
set stack {}
set components {}
dict for {unit names} $unit_cells {
    foreach name $names {
        if {![dict exists $constant $name] && ![info exists visit_index($name)]} {
            visit $name
        }
    }
}

# Level each group by its longest distance from the unit's input registers
foreach component $components {
    set level 0
    foreach name $component {
        foreach source [dict get $fanin $name] {
            if {[info exists stage_of($source)] && $source ni $component} {
                set level [expr {max($level, $stage_of($source) + 1)}]
            }
        }
    }
    foreach name $component {
        set stage_of($name) $level
    }
}

# Time the longest path into each register
# A path counts from the launching edge plus the clock latency to its register, so the skew of the tree
# does not enter. Every register here launches on the rising edge.
set endpoints {}
foreach name [array names stage_of] {
    if {![dict get $is_memory $name]} {
        lappend endpoints {*}[dict get $cell_data_pins $name]
    }
}
set path_ends [find_timing_paths -from [all_registers -clock_pins] -to $endpoints -path_delay max \
    -group_path_count [llength $endpoints] -endpoint_path_count 1]
puts "check: [llength $path_ends] paths into [llength $endpoints] register inputs"
foreach path_end $path_ends {
    set name [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    set launch [lindex [[get_property $path_end startpoint_clock] waveform] 0]
    set delay [expr {1e12 * ([$path_end data_arrival_time] - $launch - [$path_end source_clk_latency])}]
    set start [get_cells -of_objects [get_property $path_end startpoint]]
    set key "[unit_of $name] $stage_of($name)"
    if {![info exists longest($key)] || $delay > [lindex $longest($key) 0]} {
        set longest($key) [list $delay [get_full_name $start] [get_property $start is_memory] $name]
    }
}

# Judge each stage
# The SRAM read spans two stages: the one in which the macro takes its address, and the one that starts
# at its output. Both are set aside, as the specification's rule says.
set registers [dict create]
set read_stage [dict create]
dict for {unit names} $unit_cells {
    foreach name $names {
        if {![info exists stage_of($name)]} {
            continue
        }
        if {[dict get $is_memory $name]} {
            dict set read_stage "$unit $stage_of($name)" 1
        } else {
            dict incr registers "$unit $stage_of($name)"
        }
    }
}
set failed 0
set exempt 0
puts ""
puts [format "%-22s %5s %9s %11s %8s  %-8s %s" unit stage registers "longest ps" "% period" verdict "path"]
foreach key [lsort -dictionary [dict keys $registers]] {
    lassign $key unit stage
    if {![info exists longest($key)]} {
        puts [format "%-22s %5d %9d %11s %8s  %-8s %s" $unit $stage [dict get $registers $key] - - FAIL "no timed path"]
        incr failed
        continue
    }
    lassign $longest($key) delay start from_memory end
    set share [expr {100.0 * $delay / $period}]
    if {$from_memory || [dict exists $read_stage $key]} {
        set verdict exempt
        incr exempt
    } elseif {$delay >= $use_limit} {
        set verdict pass
    } else {
        set verdict FAIL
        incr failed
    }
    puts [format "%-22s %5d %9d %11.1f %8.1f  %-8s %s to %s" $unit $stage [dict get $registers $key] $delay $share $verdict \
        [word_of $start] [string range [word_of $end] [string length $unit.] end]]
}
puts ""

# Report the verdict
set stages [dict size $registers]
if {$stages == 0} {
    error "no stage was found"
}
puts "stage use: $stages stages, $exempt in an SRAM read, $failed under [expr {round(100 * $stage_use_min)}]% of the period"
if {$failed > 0} {
    puts "stage use: FAIL"
    exit 1
}
puts "stage use: PASS"
