# Floorplan

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
if {$first_synthesis_cell_area > 0} {
    set outline_cell_area $first_synthesis_cell_area
} else {
    puts "outline: no frozen cell area in the settings, sizing from this netlist"
    set outline_cell_area $cell_area
}

# Size the core
# Width is rounded to whole sites and height to an even number of rows, so every row pair has both rails.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($outline_cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($outline_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Place the texel banks
foreach master [list $bank_master $lead_master $depth_master] {
    if {[macros_of $master] eq {}} {
        error "no instance of $master in the netlist"
    }
}
set banks [macros_of $bank_master]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set bank_row_west [expr {$core_right - [llength $banks] * $bank_width - [llength $banks] / 2 * $bank_channel}]
set bank_x {}
foreach bank $banks orientation $bank_orientations index {0 1 2 3} {
    set x [expr {$bank_row_west + $index / 2 * (2 * $bank_width + $bank_channel) + $index % 2 * ($bank_width + $bank_channel)}]
    lappend bank_x $x
    place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation $orientation
}

# Place the lead FIFO above the back-to-back banks
set leads [macros_of $lead_master]
set lead_width [expr {double([[[lindex $leads 0] getMaster] getWidth]) / $dbu}]
set lead_bottom [expr {$core_bottom + $bank_height + $lead_lift}]
# The lead macro's M4 obstruction stops 0.1 um short of its pins, so the router reaches a pin only by a via
# from an M5 track that crosses it, and the macro's M5 supply straps must lie on tracks too. Each macro is
# moved by less than one M5 pitch so that its first strap lies on a track, which also puts a track across
# its 24 nm pins. Routes at other offsets left up to 100 spacing errors at the pins.
# The router also drops vias onto the pins from M3, so the macro then steps east by whole M5 pitches until
# an M3 track runs just outside its pin edge, as in ptw. With a track 7 nm inside the edge, ptw3's first
# routes left 230 spacing errors at the pins of both macros (run ptw3-route-1).
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [expr {double([lindex $m5_grid 0]) / $dbu}]
set m5_pitch [expr {double([lindex $m5_grid 1] - [lindex $m5_grid 0]) / $dbu}]
set m3_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]
set m3_offset [lindex $m3_grid 0]
set m3_pitch [expr {[lindex $m3_grid 1] - [lindex $m3_grid 0]}]
set m3_clearance [expr {$m3_pitch / 4}]
foreach lead $leads index {1 2} {
    set x [expr {[lindex $bank_x $index] + ($bank_width - $lead_width) / 2}]
    set strap [expr {$x + $sram_strap_offset}]
    set x [expr {$x + round(($strap - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset - $strap}]
    for {set step 0} {$step < $m3_pitch} {incr step} {
        set edge [expr {round(($x + $lead_width) * $dbu)}]
        if {($m3_pitch - ($edge - $m3_offset) % $m3_pitch) % $m3_pitch <= $m3_clearance} break
        set x [expr {$x + $m5_pitch}]
    }
    place_macro -macro_name [$lead getName] -location [list $x $lead_bottom] -orientation $lead_orientation
}

# Place the depth copies along the north edge
set depths [macros_of $depth_master]
set depth_width [expr {double([[[lindex $depths 0] getMaster] getWidth]) / $dbu}]
set depth_height [expr {double([[[lindex $depths 0] getMaster] getHeight]) / $dbu}]
set index 0
foreach depth $depths {
    set x [expr {$core_left + $depth_west_offset + $index * ($depth_width + $depth_channel)}]
    place_macro -macro_name [$depth getName] -location [list $x [expr {$core_top - $depth_height}]] \
        -orientation $depth_orientation
    incr index
}

# Fix the macros and list where they landed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-40s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement at the bank channel mouths
# Logic that fills a channel's mouth chokes the routes into the channel, so the mouths stay soft-blocked.
set mouth_bottom [expr {$core_bottom + $bank_height}]
set mouth_top [expr {$mouth_bottom + $channel_mouth_depth}]
foreach index {0 2} {
    set west [expr {[lindex $bank_x $index] + $bank_width}]
    set east [lindex $bank_x [expr {$index + 1}]]
    set blockage [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
    puts [format "channel mouth blockage (%.3f %.3f) (%.3f %.3f)" $west $mouth_bottom $east $mouth_top]
}

# Constrain the pins by interface
set stretch_south [list $core_left [expr {$bank_row_west - $macro_halo}]]
set stretch_east [list [expr {$core_bottom + $bank_height + $macro_halo}] $core_top]
set stretch_north [list $core_left $core_right]
set stretch_west [list $core_bottom $core_top]
set edge_names {north top south bottom east right west left}
foreach region $pin_regions {
    lassign $region pattern side from to
    lassign [set stretch_$side] start end
    set begin [expr {$start + $from * ($end - $start)}]
    set finish [expr {$start + $to * ($end - $start)}]
    set ports [get_ports $pattern]
    puts [format "pins %-10s %3d on the %s edge from %.1f to %.1f um" $pattern [llength $ports] $side $begin $finish]
    set_io_pin_constraint -pin_names [lmap port $ports {get_full_name $port}] \
        -region [dict get $edge_names $side]:$begin-$finish
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Place the unit clock gates at the root of core_clk
# The gates stand in one row just north of the core_clk pin and are fixed there, so that with ENABLE low
# only the trunk and the ungated branches toggle. The tree builder moves gates that are left free.
set clock_pin [$block findBTerm core_clk]
set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set unit_gates [unit_clock_gates]
if {[llength $unit_gates] == 0} {
    error "no unit clock gate on core_clk"
}
set gate_row_y [expr {round(($core_bottom + $unit_gate_row * $row_height) * $dbu)}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $gate_row_y} break
}
set site_step [expr {round($site_width * $dbu)}]
set row_x [lindex [$row getOrigin] 0]
set gate_span [tcl::mathop::+ {*}[lmap inst $unit_gates {expr {[[$inst getMaster] getWidth] + $site_step}}]]
set x [expr {$row_x + (($pin_x - $gate_span / 2 - $row_x) / $site_step) * $site_step}]
foreach inst $unit_gates {
    set width [[$inst getMaster] getWidth]
    # Step past any tap in the way
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || $other eq $inst} continue
        set box [$other getBBox]
        if {[$box yMin] <= $gate_row_y && [$box yMax] > $gate_row_y && [$box xMax] > $x && [$box xMin] < $x + $width} {
            set x [expr {$row_x + (([$box xMax] - $row_x + $site_step - 1) / $site_step) * $site_step}]
        }
    }
    $inst setOrient [$row getOrient]
    $inst setOrigin $x $gate_row_y
    $inst setPlacementStatus FIRM
    puts [format "clock gate %-30s at (%.3f %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($gate_row_y) / $dbu}]]
    set x [expr {$x + $width + $site_step}]
}

# Keep signals below the chip grid
set_routing_layers -signal [join $signal_layers -]

# Swap the flops for scan flops and open the clock gates in shift
scan_swap_flops
scan_enable_gates

# Write the floorplan
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
write_stage_reports floorplan
