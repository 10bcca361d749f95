# Power run setup

set power_corner [expr {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne "" ? $::env(POWER_CORNER) : "TT"}]
if {$power_corner ni {TT SS FF}} {
    error "POWER_CORNER is $power_corner, not TT, SS or FF"
}
puts "power: corner $power_corner"
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64}

# Read the cells at the corner of the run, typical (TT) unless POWER_CORNER names another (SS)
# The SRAM macros have a typical view alone, and their power is left out of the figures.
suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${power_corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the layout and its extracted routes
read_def $layout
set block [ord::get_db_block]
puts "power: [llength [$block getInsts]] instances in $layout"
create_clock -name core_clk -period 925.926 [get_ports core_clk]
create_clock -name cfg_clk -period 1851.852 -waveform {0 925.926} [get_ports cfg_clk]
read_spef $parasitics

# Fail on any loaded net that the extraction leaves without wires
# Such a net would draw no switching power, so a stale or partial SPEF would lower the figures. Drivers
# without loads (unused adder outputs and SRAM read data) have no wires and stay out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in the timer's report"
}
set section none
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
        set section partial
    } elseif {[string match "Found * unannotated drivers*" $name]} {
        set section whole
    } elseif {$name ne "" && $section eq "whole"} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "unannotated driver $name is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
}
if {[llength $missing] > 0 || $partial > 0} {
    error "[llength $missing] loaded drivers have no extracted wires and $partial have part of them,\
        in $parasitics (first: [lrange $missing 0 4])"
}
if {$unloaded != $unannotated} {
    error "read $unloaded unannotated drivers of the $unannotated that the timer counts"
}
puts "power: every loaded net has extracted wires in $parasitics, $unloaded drivers have no load"

# Turn the simulator's net activity into pin activity
# The simulator records the nets of the netlist but not the pins inside the cell models, and the timer
# takes activity on pins, so each net's record is copied onto every pin that it connects. Names are
# written as the layout holds them, because the timer's reader matches them only unescaped.
proc pin_activity {net_file pin_file} {
    global block scope

    # Read the records of the design's own nets
    set records [dict create]
    set path {}
    set in_net 0
    set duration ""
    set timescale ""
    set channel [open $net_file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION\s+(\S+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE\s+(.+)\)$} $line -> value]} {
            set timescale $value
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {$in_net && [join $path /] eq $scope && [regexp {^\((\S+)\s+(\(T0.*)\)$} $line -> name counts]} {
            dict set records [string map {\\ {}} $name] $counts
        }
    }
    close $channel
    if {$duration eq "" || [dict size $records] == 0} {
        error "no activity of $scope in $net_file"
    }

    # Write a record for each pin, and count the pins left without one
    set out [open $pin_file.part w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $out "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE ptw\n(NET"
    set pins 0
    set covered 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr pins
        set name [$bterm getName]
        if {[dict exists $records $name]} {
            puts $out "($name [dict get $records $name])"
            incr covered
        }
    }
    puts $out ")"
    foreach inst [$block getInsts] {
        set lines {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr pins
            set name [string map {\\ {}} [$net getName]]
            if {[dict exists $records $name]} {
                lappend lines "([[$iterm getMTerm] getName] [dict get $records $name])"
                incr covered
            }
        }
        if {[llength $lines] > 0} {
            puts $out "(INSTANCE [$inst getName]\n(NET\n[join $lines \n]\n)\n)"
        }
    }
    puts $out ")\n)"
    close $out
    file rename -force $pin_file.part $pin_file
    return [list $covered $pins $duration $timescale]
}


# Annotate the timer with a run's activity and give the share of pins that it annotates
# The pin activity depends on the layout and the run alone, so a session takes it from the work folder
# when an earlier session of the same power run wrote it there. The caller empties the folder.
proc annotate_run {run net_file} {
    set pin_file $::work_dir/${run}_pins.saif
    if {[file exists $pin_file]} {
        puts "power: $run run, pin activity from $pin_file"
    } else {
        lassign [pin_activity $net_file $pin_file] covered pins duration timescale
        puts [format "power: %s run, activity on %d of %d connected pins over %s x %s" $run $covered $pins \
            $duration $timescale]
    }
    read_saif -scope ptw $pin_file
    with_output_to_variable annotation {report_activity_annotation}
    puts $annotation
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "no annotation count in the timer's report"
    }
    set share [expr {double($annotated) / ($annotated + $unannotated)}]
    puts [format "power: %s run, the timer annotates %.2f%% of the pins" $run [expr {100.0 * $share}]]
    return $share
}
