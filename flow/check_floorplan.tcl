# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] paths.tcl]
source $flow_dir/scan.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
puts "check: $results_dir/$stage.odb against [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]"
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Print one figure against its target
proc figure {name value ok} {
    if {$ok} {
        incr ::passed
        puts [format "PASS %-44s %s" $name $value]
    } else {
        incr ::failed
        puts [format "FAIL %-44s %s" $name $value]
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Measure the outline
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
figure "core aspect (width over height)" [format "%.3f for %.2f" $aspect $core_aspect] \
    [expr {abs($aspect - $core_aspect) <= 0.03 * $core_aspect}]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Hold the outline to the frozen cell area
set start_utilization [expr {100.0 * ($first_synthesis_cell_area + $macro_area) / $core_area}]
figure "starting utilization" [format "%.1f%% for %.1f%% (cell area %.1f um2 frozen)" \
    $start_utilization $core_utilization $first_synthesis_cell_area] \
    [expr {$first_synthesis_cell_area > 0 && abs($start_utilization - $core_utilization) <= 1.0}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure "utilization of this stage" [format "%.1f%%, at most %.1f%%" $placed_utilization $max_placed_utilization] \
    [expr {$placed_utilization <= $max_placed_utilization}]

# Find the side of a macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set distances [list \
            west [expr {abs([$pin xMin] - [$box xMin])}] east [expr {abs([$box xMax] - [$pin xMax])}] \
            south [expr {abs([$pin yMin] - [$box yMin])}] north [expr {abs([$box yMax] - [$pin yMax])}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        return $side
    }
    return none
}

# Check each macro's edges, halo and pins
set rows [lmap row [$block getRows] {$row getBBox}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set gaps [list [expr {[um [$box xMin]] - $core_left}] [expr {$core_right - [um [$box xMax]]}] \
        [expr {[um [$box yMin]] - $core_bottom}] [expr {$core_top - [um [$box yMax]]}]]
    set ok 1
    foreach gap $gaps {
        if {$gap > $edge_tolerance && $gap < $macro_edge_clearance} {
            set ok 0
        }
    }
    figure "$name edge gaps" [join [lmap gap $gaps {format %.2f $gap}] " "] $ok
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders 0
    foreach row $rows {
        if {[$row xMin] < [lindex $keep_out 2] && [$row xMax] > [lindex $keep_out 0] &&
            [$row yMin] < [lindex $keep_out 3] && [$row yMax] > [lindex $keep_out 1]} {
            incr intruders
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [lindex $keep_out 2] && [$other_box xMax] > [lindex $keep_out 0] &&
            [$other_box yMin] < [lindex $keep_out 3] && [$other_box yMax] > [lindex $keep_out 1] &&
            ![[$other getMaster] isBlock]} {
            incr intruders
        }
    }
    figure "$name halo of $macro_halo um" "$intruders rows or cells inside" [expr {$intruders == 0}]
}

# Check the bank row
set banks [macros_of $bank_master]
figure "texel banks" [llength $banks] [expr {[llength $banks] == 4}]
set bank_boxes [lmap bank $banks {$bank getBBox}]
figure "bank row flush south" [format "%.3f um" [expr {[um [[lindex $bank_boxes 0] yMin]] - $core_bottom}]] \
    [expr {[um [[lindex $bank_boxes 0] yMin]] - $core_bottom <= $edge_tolerance}]
figure "bank row flush east" [format "%.3f um" [expr {$core_right - [um [[lindex $bank_boxes end] xMax]]}]] \
    [expr {$core_right - [um [[lindex $bank_boxes end] xMax]] <= $edge_tolerance}]
foreach bank $banks orientation $bank_orientations expected {east west east west} {
    figure "[$bank getName] orientation and pins" "[$bank getOrient], pins [pin_side $bank]" \
        [expr {[$bank getOrient] eq $orientation && [pin_side $bank] eq $expected}]
}
foreach {west east} {0 1 2 3} {
    set gap [expr {[um [[lindex $bank_boxes $east] xMin]] - [um [[lindex $bank_boxes $west] xMax]]}]
    figure "bank channel $west-$east" [format "%.3f um for %.1f" $gap $bank_channel] \
        [expr {abs($gap - $bank_channel) <= $edge_tolerance}]
}
set gap [expr {[um [[lindex $bank_boxes 2] xMin]] - [um [[lindex $bank_boxes 1] xMax]]}]
figure "banks 1-2 back to back" [format "%.3f um" $gap] [expr {abs($gap) <= $edge_tolerance}]

# Check the soft blockages at the channel mouths
set bank_top [[lindex $bank_boxes 0] yMax]
foreach {west east} {0 1 2 3} {
    set left [[lindex $bank_boxes $west] xMax]
    set right [[lindex $bank_boxes $east] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bank_top &&
            [$box yMax] > $bank_top} {
            set covered 1
        }
    }
    figure "bank channel $west-$east mouth blockage" [expr {$covered ? "soft" : "none"}] $covered
}

# Check the lead FIFO
foreach lead [macros_of $lead_master] {
    set box [$lead getBBox]
    set above [expr {[$box yMin] >= $bank_top && [$box xMin] >= [[lindex $bank_boxes 1] xMin] &&
        [$box xMax] <= [[lindex $bank_boxes 2] xMax]}]
    figure "[$lead getName] above the back-to-back banks" [expr {$above ? "yes" : "no"}] $above
    figure "[$lead getName] orientation and pins" "[$lead getOrient], pins [pin_side $lead]" \
        [expr {[$lead getOrient] eq $lead_orientation && [pin_side $lead] eq "east"}]
}

# Check the depth row
set depths [macros_of $depth_master]
figure "depth copies" [llength $depths] [expr {[llength $depths] == $depth_copies}]
foreach depth $depths {
    set box [$depth getBBox]
    figure "[$depth getName] orientation and pins" "[$depth getOrient], pins [pin_side $depth]" \
        [expr {[$depth getOrient] eq $depth_orientation && [pin_side $depth] eq "east"}]
    figure "[$depth getName] flush north" [format "%.3f um" [expr {$core_top - [um [$box yMax]]}]] \
        [expr {$core_top - [um [$box yMax]] <= $edge_tolerance}]
    set free [expr {$core_right - [um [$box xMax]]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $depth && [$other_box xMin] >= [$box xMax] && [$other_box yMax] > [$box yMin] &&
            [$other_box yMin] < [$box yMax]} {
            set free [expr {min($free, [um [$other_box xMin]] - [um [$box xMax]])}]
        }
    }
    figure "[$depth getName] logic room east" [format "%.2f um, at least %.1f" $free $depth_channel] \
        [expr {$free >= $depth_channel - $edge_tolerance}]
}
set row_east [tcl::mathfunc::max {*}[lmap depth $depths {[$depth getBBox] xMax}]]
figure "depth row west of centre" [format "ends at %.1f of %.1f um" [um $row_east] $core_right] \
    [expr {[um $row_east] < ($core_left + $core_right) / 2 + $depth_channel}]

# Check the pin sides by interface
set die [$block getDieArea]
set bank_row_west [[lindex $bank_boxes 0] xMin]
set counts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach region $pin_regions {
        if {[string match [lindex $region 0] $name]} {
            set pattern [lindex $region 0]
            set expected [lindex $region 1]
            break
        }
    }
    if {$expected eq ""} {
        figure "pin $name" "matches no interface" 0
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set ok [expr {$side eq $expected}]
    if {$side eq "south" && [$box xMax] > $bank_row_west} {
        set ok 0
    }
    dict incr counts "$pattern $expected total"
    if {$ok} {
        dict incr counts "$pattern $expected right"
    }
}
foreach region $pin_regions {
    lassign $region pattern side
    set total [expr {[dict exists $counts "$pattern $side total"] ? [dict get $counts "$pattern $side total"] : 0}]
    set right [expr {[dict exists $counts "$pattern $side right"] ? [dict get $counts "$pattern $side right"] : 0}]
    set where [expr {$side eq "south" ? "south edge west of the banks" : "$side edge"}]
    figure "pins $pattern on the $where" "$right of $total" [expr {$total > 0 && $right == $total}]
}

# Check that no pin lies over a macro on its edge, or over a depth copy's channel
# A macro counts with its halo, and a depth copy with the channel east of it that holds its logic.
set over 0
set allowed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        set east_room [expr {[[$inst getMaster] getName] eq $depth_master ? round($depth_channel * $dbu) : $halo}]
        if {[$macro yMax] >= [$core yMax] - round($edge_tolerance * $dbu) && [$box yMin] >= [$core yMax]} {
            set covered [expr {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $east_room}]
        } elseif {[$macro yMin] <= [$core yMin] + round($edge_tolerance * $dbu) && [$box yMax] <= [$core yMin]} {
            set covered [expr {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo}]
        } elseif {[$macro xMax] >= [$core xMax] - round($edge_tolerance * $dbu) && [$box xMin] >= [$core xMax]} {
            set covered [expr {[$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo}]
        } else {
            set covered 0
        }
        if {!$covered} continue
        set exempt 0
        foreach pattern $pins_over_macros_allowed {
            if {[string match $pattern [$bterm getName]]} {
                set exempt 1
            }
        }
        if {$exempt} {
            incr allowed
        } else {
            incr over
        }
    }
}
figure "pins over a macro or a depth channel" \
    [expr {$allowed > 0 ? "$over, and $allowed allowed ($pins_over_macros_allowed)" : $over}] [expr {$over == 0}]

# Check the routing layers
set ceiling [[$tech findLayer $signal_layer_ceiling] getRoutingLevel]
figure "signal ceiling in the settings" $signal_layer_ceiling [expr {$signal_layer_ceiling eq "M7"}]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
figure "signal routing levels" "$lowest to $highest" [expr {$lowest >= 1 && $highest >= $lowest && $highest <= $ceiling}]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    incr high_pins
                }
            } elseif {$level > $ceiling} {
                incr high_pins
            }
        }
    }
}
figure "pins off their layers" $high_pins [expr {$high_pins == 0}]

# Find the next scan cell or the scan output behind a net
# Repair may have put buffers or inverter pairs on the chain, so the search goes through them.
proc chain_step {net output {depth 0}} {
    if {$net eq "NULL"} {
        return [list none {}]
    }
    if {[lsearch [$net getBTerms] $output] >= 0} {
        return [list end {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list latch $inst]
        }
    }
    if {$depth < 16} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[scan_is_repeater [$inst getMaster]] && [[$iterm getMTerm] getName] eq "A"} {
                set found [chain_step [[$inst findITerm Y] getNet] $output [expr {$depth + 1}]]
                if {[lindex $found 0] ne "none"} {
                    return $found
                }
            }
        }
    }
    return [list none {}]
}

# Trace the scan chains
set scan_flop_list {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flop_list $inst
    }
}
set scan_flops [llength $scan_flop_list]
figure "scan flops" $scan_flops [expr {$scan_flops > 0}]
if {$stage in {2_floorplan 3_pdn}} {
    puts "SKIP scan chains, which are stitched after global placement"
} else {
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            figure "chain $chain ports" missing 0
            continue
        }
        set net [$input getNet]
        set ports {}
        set flops 0
        set lockup 0
        set mixed 0
        set latches 0
        set ended 0
        while {$flops <= [llength $scan_flop_list]} {
            lassign [chain_step $net $output] kind inst
            if {$kind eq "end"} {
                set ended 1
                break
            } elseif {$kind eq "latch"} {
                set lockup 1
                incr latches
                set net [[$inst findITerm Q] getNet]
            } elseif {$kind eq "flop"} {
                set port [scan_clock_port [$inst findITerm CLK]]
                if {$ports ne {} && [lindex $ports end] ne $port} {
                    if {!$lockup} {
                        set mixed 1
                    }
                    lappend ports $port
                } elseif {$ports eq {}} {
                    lappend ports $port
                }
                set lockup 0
                incr flops
                set net [[$inst findITerm QN] getNet]
            } else {
                break
            }
        }
        figure "chain $chain" "$flops flops, [join $ports { then }], $latches lockup latches" \
            [expr {$ended && $flops > 0 && !$mixed}]
        lappend lengths $flops
        incr chained $flops
    }
    figure "scan chains" [llength $lengths] [expr {[llength $lengths] == $scan_chain_count}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    figure "chain balance" [format "%d to %d flops, within %.0f%%" $shortest $longest [expr {100 * $scan_balance}]] \
        [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance * $longest}]
    figure "scan flops in chains" "$chained of $scan_flops" [expr {$chained == $scan_flops}]
}

# Sum up
puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
