# Clock tree

set stage_input 4_place.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5
# The platform's clock estimate is about 51 ohm/um, M5 has 19, and the trunks are routed on M4 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read a flag of a master from Liberty, such as is_buffer or is_clock_gate
proc master_is {master flag} {
    set name [$master getName]
    if {![info exists ::master_flags($name,$flag)]} {
        set cells [get_lib_cells -quiet */$name]
        set ::master_flags($name,$flag) [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] $flag]}]
    }
    return $::master_flags($name,$flag)
}

# Give the place of a port, pulled into the core
proc port_site {port} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$port getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    return [list $x $y]
}

# Take the SRAM clock pins off their nets
# Left on, they get a macro tree of their own, which clocks them well ahead of their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# Swap the clock gates to a faster threshold
# A unit gate sits at the root of core_clk, so the enable from core_rst_n reaches it almost a whole
# insertion delay later in the cycle than it reaches a register. The SLVT unit gate needs about 22 ps
# less setup than the RVT one. The other gates go to LVT, which needs about 15 ps less than RVT.
set unit_gates [unit_clock_gates]
set gate_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![master_is $master is_clock_gate] || ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} continue
    set flavour [expr {$inst in $unit_gates ? "SL" : "L"}]
    $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
    incr gate_count
}
puts "clock tree: $gate_count clock gates swapped, [llength $unit_gates] unit gates to SLVT and the rest to LVT"

# Build the trees
# A bounded skew keeps every register, the port registers on the ungated branches included, within
# the sign-off window around the mean arrival, and the gated subtrees are balanced against the rest.
set clock_skew_limit 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# Hang each SRAM on the nearest leaf of its own register tree
# The walk follows buffers only from the net that the pin was on, so the macro keeps its clock gate.
foreach pair $sram_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $root
    set best_distance inf
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[master_is [$inst getMaster] is_buffer]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# Let the port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Delay the earlier trees to the latest one
# The register file crosses between the clocks at every frame start, so matching the mean arrivals
# at the slow corner spares hold buffers on those paths. A buffer chain at the port scales with the
# tree across corners.
set balance_buffer BUFx4f_ASAP7_75t_L
set balance_limit 60
set means {}
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] ss]
}
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq $latest} continue
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set gap [expr {[dict get $means $latest] - [dict get $means $name]}]
    set step 0.0
    set count 0
    while {$gap > $step / 2 && $count < $balance_limit} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $balance_buffer -location [port_site $port] \
            -buffer_name ${name}_balance -net_name ${name}_balance
        incr count
        estimate_parasitics -placement
        set mean [mean_clock_arrival $name ss]
        set step [expr {$mean - [dict get $means $name]}]
        set gap [expr {[dict get $means $latest] - $mean}]
        dict set means $name $mean
    }
    puts [format "clock tree: %s delayed by %d buffers, %.1f ps behind %s at ss" $name $count $gap $latest]
}

# Take the reference pins again after the balance
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Buffer the ports
# Sign-off wants a buffer between every switching port and its logic. An input under case analysis
# gets none from buffer_ports, so scan_en, whose own tree starts at the port, gets a strong one here.
set port_buffer BUFx12f_ASAP7_75t_L
buffer_ports
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] <= 1} continue
    unset_dont_touch [get_nets [$net getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [port_site $port] \
        -buffer_name [$port getName]_port -net_name [$port getName]_port
    puts "clock tree: [$port getName] buffered by hand"
}

# Repair slew, load and setup at the slow corner
repair_design
# A cloned gate adds a sink to each register that feeds it, and registers may drive only 24.
repair_timing -setup -skip_gate_cloning

# Repair hold at both corners
repair_hold $hold_margin

# Legalize and tie the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# Write the tree
estimate_parasitics -placement
write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
write_stage_reports cts
report_corner_slack $reports_dir/cts/corners.rpt
report_clock_latency > $reports_dir/cts/clock_latency.rpt
report_clock_skew > $reports_dir/cts/clock_skew.rpt
