# Idle and full-load standard-cell power

set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set work_dir $::env(WORK_DIR)
set scope $::env(ACTIVITY_SCOPE)
set limit $::env(POWER_LIMIT)
set coverage_limit $::env(COVERAGE_LIMIT)
source [file join [file dirname [info script]] power_common.tcl]

# Print the power by group and give the standard-cell power, without the macros
# The timer gives internal, switching, leakage and total power for the design, then for each group.
proc cell_power {run} {
    set result [sta::design_power [sta::cmd_scene]]
    set groups {total sequential combinational clock macro pad}
    foreach group $groups {
        set index [expr {4 * [lsearch $groups $group]}]
        lassign [lrange $result $index [expr {$index + 3}]] internal switching leakage total
        set power($group) $total
        puts [format "power: %s %-13s internal %.3f  switching %.3f  leakage %.3f  total %.3f mW" $run $group \
            [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
    }
    return [expr {$power(total) - $power(macro) - $power(pad)}]
}

# Annotate each run and report its power
set failures 0
foreach run {full idle} {
    set net_file $::env([string toupper $run]_ACTIVITY)
    set share [annotate_run $run $net_file]
    set power($run) [cell_power $run]
    puts [format "power: %s standard-cell power %.3f mW" $run [expr {1000.0 * $power($run)}]]
    if {$share < $coverage_limit} {
        puts [format "power: FAIL %s run annotates %.1f%% of the pins, under %.0f%%" $run [expr {100.0 * $share}] \
            [expr {100.0 * $coverage_limit}]]
        incr failures
    }
}

# Compare idle with full load
if {$power(full) <= 0.0} {
    puts "power: FAIL full load gives no power"
    exit 1
}
set ratio [expr {$power(idle) / $power(full)}]
set suffix [string tolower $power_corner]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $suffix [expr {1000.0 * $power(idle)}]]
puts [format "FIGURE full_cell_power_mw_%s %.3f" $suffix [expr {1000.0 * $power(full)}]]
puts [format "FIGURE idle_to_full_percent_%s %.2f" $suffix [expr {100.0 * $ratio}]]
if {$ratio > $limit} {
    puts [format "power: FAIL idle is %.2f%% of full load at %s, over %.0f%%" [expr {100.0 * $ratio}] $power_corner [expr {100.0 * $limit}]]
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts "power: PASS"
