# Slow and fast corners

# Read the fast corner beside the slow one
# The SRAM macros have one typical view, which serves both corners.
foreach library [cell_liberty_files FF] {
    read_liberty $library
}
set slow_libraries [concat [cell_liberty_files SS] [macro_liberty_files]]
set fast_libraries [concat [cell_liberty_files FF] [macro_liberty_files]]

# Define the corners
# The last scene defined is the one that commands use, so the slow corner comes last.
define_scene ff -liberty $fast_libraries
define_scene ss -liberty $slow_libraries
set corners {ss ff}

# Extract the routes and hand them to the timer at each corner
proc time_extracted_routes {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Print setup and hold slack at each corner
proc report_corner_slack {{file ""}} {
    set lines {}
    foreach corner $::corners {
        foreach {side name} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            set failing 0
            set total 0.0
            foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
                incr failing
                set total [expr {$total + [get_property $end slack]}]
            }
            lappend lines [format "%s %s: worst slack %s ps, total negative slack %.1f ps over %d endpoints" \
                $corner $name $slack $total $failing]
        }
    }
    foreach line $lines {
        puts $line
    }
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
}
