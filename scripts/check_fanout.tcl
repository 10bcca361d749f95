# Register fan-out

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# Read the exemptions
set exempt_file [file normalize [expr {[info exists ::env(FANOUT_EXEMPT)] ? $::env(FANOUT_EXEMPT) : "$scripts_dir/fanout_exempt.tcl"}]]
source [require_file $exempt_file "exemption file"]
if {![info exists fanout_exempt]} {
    error "$exempt_file sets no fanout_exempt list"
}
foreach entry $fanout_exempt {
    if {[llength $entry] != 2 || [llength [lindex $entry 0]] == 0 || [string trim [lindex $entry 1]] eq ""} {
        error "exemption entry is not a pattern list and a reason: $entry"
    }
}
puts "check: [llength $fanout_exempt] exemptions from $exempt_file, limit $fanout_max sinks"

# Find the net on a pin, or nothing where the pin is open
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Count the sinks of a net, following buffers and inverters to the logic they feed
# Every flop drives its loads through QN and an inverter, so the net at the flop alone says little.
# A buffer or inverter that drives nothing counts as a sink itself.
proc count_sinks {net} {
    set count [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            incr count
            continue
        }
        set beyond 0
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set next [net_of $output]
            if {$next ne ""} {
                incr beyond [count_sinks $next]
            }
        }
        incr count [expr {max($beyond, 1)}]
    }
    return $count
}

# Name the cells that a net drives, following buffers and inverters as count_sinks does
proc sink_cells {net} {
    set cells {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            lappend cells [get_full_name $cell]
            continue
        }
        set beyond {}
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set next [net_of $output]
            if {$next ne ""} {
                lappend beyond {*}[sink_cells $next]
            }
        }
        lappend cells {*}[expr {[llength $beyond] > 0 ? $beyond : [list [get_full_name $cell]]}]
    }
    return $cells
}

# Sum up sink cells by register, with bit indices, copies and synthesis suffixes taken out
# Logic gates carry only a number, so they are counted as one group.
proc sink_summary {cells} {
    array set groups {}
    foreach cell $cells {
        set group [regsub -all {\\|\[[0-9]+\]|_copy[0-9]+|\$.*$} $cell {}]
        if {[regexp {^_[0-9]+_$|^[a-z_]+[0-9]+$} $group]} {
            set group "logic gates"
        }
        incr groups($group)
    }
    set parts {}
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [array get groups]] {
        lappend parts "$count $group"
    }
    return [join [lrange $parts 0 3] ", "]
}

# Find the exemption of a register
proc exemption_of {name} {
    set index 0
    foreach entry $::fanout_exempt {
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $name]} {
                return $index
            }
        }
        incr index
    }
    return -1
}

# Measure every register output
set outputs {}
set register_count 0
foreach cell [all_registers -cells] {
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    incr register_count
    set name [get_full_name $cell]
    set exemption [exemption_of $name]
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set net [net_of $output]
        if {$net eq ""} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        lappend outputs [list [count_sinks $net] $loads [get_full_name $output] [get_property $cell ref_name] $exemption $net]
    }
}
if {[llength $outputs] == 0} {
    error "no register output was found"
}
puts "check: $register_count registers with [llength $outputs] connected outputs"

# Sort the outputs into datapath and exempt
set datapath {}
set exempt_over 0
set exempt_list {}
array set matched {}
foreach output $outputs {
    lassign $output sinks loads pin master exemption
    if {$exemption < 0} {
        lappend datapath $output
        continue
    }
    incr matched($exemption)
    if {$sinks > $fanout_max} {
        incr exempt_over
        lappend exempt_list $output
    }
}
if {[llength $datapath] == 0} {
    error "every register is exempt, so no datapath register was checked"
}
set datapath [lsort -integer -decreasing -index 0 $datapath]
set over 0
foreach output $datapath {
    if {[lindex $output 0] > $fanout_max} {
        incr over
    }
}

# Report the exemptions
set unmatched 0
set index 0
foreach entry $fanout_exempt {
    set count [expr {[info exists matched($index)] ? $matched($index) : 0}]
    if {$count == 0} {
        incr unmatched
        puts "check: exemption [lindex $entry 0] matches no register, FAIL"
    } else {
        puts "check: exemption [lindex $entry 0] covers $count outputs"
    }
    incr index
}

# Print the worst datapath outputs
puts ""
puts [format "%6s %6s  %-14s %s" sinks loads cell "register output"]
foreach output [lrange $datapath 0 [expr {$fanout_worst_count - 1}]] {
    lassign $output sinks loads pin master
    puts [format "%6d %6d  %-14s %s" $sinks $loads [regsub {_ASAP7_75t} $master {}] $pin]
}
puts ""

# List the exempt outputs over the limit, with their reason and what they drive
if {[llength $exempt_list] > 0} {
    puts "exempt outputs over $fanout_max sinks:"
    foreach output [lsort -integer -decreasing -index 0 $exempt_list] {
        lassign $output sinks loads pin master exemption net
        puts [format "fan-out: exempt %d sinks (%d loads) at %s" $sinks $loads $pin]
        puts "               reason: [lindex $fanout_exempt $exemption 1]"
        puts "               drives: [sink_summary [sink_cells $net]]"
    }
    puts ""
}

# Write the full list on request
if {[info exists ::env(FANOUT_LIST)]} {
    set list_file [open $::env(FANOUT_LIST) w]
    foreach output $datapath {
        puts $list_file [join [lrange $output 0 3] \t]
    }
    close $list_file
    puts "check: every datapath output written to $::env(FANOUT_LIST)"
}

# Report the verdict
puts "fan-out: [llength $datapath] datapath outputs, worst [lindex $datapath 0 0] sinks, $over over $fanout_max; $exempt_over exempt outputs over $fanout_max"
if {$over > 0 || $unmatched > 0} {
    puts "fan-out: FAIL"
    exit 1
}
puts "fan-out: PASS"
