# Scan insertion

# Swap every DFFHQN for the SDFH of the same size and threshold
# SDFH has QN only, like DFFHQN, so the function is kept. The new cell takes the old name, because
# equivalence and sign-off pair registers by name.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
                incr plain
                puts "scan: $master [$inst getName] has no scan twin and stays out of the chains"
            }
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}_scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped, $plain sequential cells left out"
}

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates that it infers low, which would stop their clocks in shift.
proc scan_enable_gates {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set moved 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set test [$inst findITerm SE]
        if {[$test getNet] ne $enable} {
            $test disconnect
            $test connect $enable
            incr moved
        }
    }
    puts "scan: $moved of $gates clock gates moved onto scan_en"
}

# Tell whether a cell is a buffer or an inverter, the only cells with just A and Y
proc scan_is_repeater {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return [expr {[lsort $pins] eq {A Y}}]
}

# Find the clock port behind a clock pin
# The walk goes back through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_repeater [$inst getMaster]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# Give the centre of an instance in microns
proc scan_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split located items into a number of groups along the longer side, recursively
proc scan_cluster {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set first_groups [expr {$groups / 2}]
    set split [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
    return [concat [scan_cluster [lrange $sorted 0 [expr {$split - 1}]] $first_groups] \
        [scan_cluster [lrange $sorted $split end] [expr {$groups - $first_groups}]]]
}

# Remove the tie cells and buffers that drove a scan output before stitching
proc scan_remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]] && ![scan_is_repeater [$inst getMaster]]} return
        if {[scan_is_repeater [$inst getMaster]]} {
            lappend inputs [[$inst findITerm A] getNet]
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {$input ne "NULL"} {
            scan_remove_unloaded $input
        }
    }
}

# Stitch the chains by location
# Flops are ordered by clock, then in stripes running north and back south, and the order is cut into
# equal chains. A chain that runs from one clock into the next gets a lockup latch on the first clock,
# which holds the last bit for half a cycle across the skew between the two trees.
proc scan_stitch_chains {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set chain_count $::scan_chain_count

    # Group the scan flops by clock
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [scan_clock_port [$inst findITerm CLK]]
        if {$port eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict lappend domains $port [list $inst {*}[scan_center $inst] $port]
    }
    set total 0
    dict for {port flops} $domains {
        puts "scan: [llength $flops] flops on $port"
        incr total [llength $flops]
    }

    # Order each clock's flops in stripes
    set order {}
    foreach port [lsort [dict keys $domains]] {
        set flops [lsort -real -index 1 [dict get $domains $port]]
        set stripes [expr {2 * max(1, round(double($chain_count) * [llength $flops] / $total))}]
        set size [expr {double([llength $flops]) / $stripes}]
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set first [expr {round($stripe * $size)}]
            set last [expr {round(($stripe + 1) * $size) - 1}]
            set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
            lappend order {*}[lsort -real $direction -index 2 [lrange $flops $first $last]]
        }
    }

    # Stitch each chain from its scan input to its scan output
    set lockup_master [$db findMaster $::scan_lockup_master]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous {}
        set lockups 0
        foreach flop [lrange $order $first $last] {
            lassign $flop inst x y port
            if {$previous ne {} && [lindex $previous 3] ne $port} {
                lassign $previous before before_x before_y
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $net
                set dbu [$block getDbUnitsPerMicron]
                $latch setLocation [expr {round(($x + $before_x) / 2 * $dbu)}] [expr {round(($y + $before_y) / 2 * $dbu)}]
                $latch setPlacementStatus PLACED
                incr lockups
            }
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
                $output connect $net
            }
            set previous $flop
        }

        # Move the scan output onto the last flop
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        $port connect $net
        scan_remove_unloaded $constant
        puts "scan: chain $chain has [expr {$last - $first + 1}] flops and $lockups lockup latches"
    }
}

# Gather the pins behind the repeaters on a net, and remove the repeaters
proc scan_strip_repeaters {net inverted ends_name} {
    upvar $ends_name ends
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_is_repeater [$inst getMaster]]} {
            set output [[$inst findITerm Y] getNet]
            set inverting [string match *INV* [[$inst getMaster] getName]]
            scan_strip_repeaters $output [expr {$inverted ^ $inverting}] ends
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan: [$inst getName] takes scan_en inverted"
        } else {
            lappend ends $iterm
        }
    }
}

# Buffer scan_en as a tree by location
# The functional constraints hold scan_en at 0, so repair would leave it unbuffered, or chain it as it
# pleases. Any earlier buffering is taken out, and the tree's nets are kept from later repair.
proc scan_buffer_enable {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [$db findMaster $::scan_enable_buffer]
    set root [[$block findBTerm scan_en] getNet]
    set ends {}
    scan_strip_repeaters $root 0 ends
    set items {}
    foreach iterm $ends {
        $iterm disconnect
        $iterm connect $root
        lappend items [list $iterm {*}[scan_center [$iterm getInst]]]
    }
    puts "scan: scan_en drives [llength $items] pins"
    set tree_nets [list [$root getName]]
    set level 0
    set limit $::scan_enable_leaf_fanout
    while {[llength $items] > $::scan_enable_fanout} {
        set groups [scan_cluster $items [expr {int(ceil(double([llength $items]) / $limit))}]]
        set items {}
        set index 0
        foreach group $groups {
            # Buffer and net take different names, because a netlist reader refuses a cell named like a wire.
            set name "scan_enable_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            lappend tree_nets $name
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $net
            set x 0.0
            set y 0.0
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
                set x [expr {$x + [lindex $item 1]}]
                set y [expr {$y + [lindex $item 2]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend items [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan: scan_en level $level has [llength $groups] buffers"
        set limit $::scan_enable_fanout
        incr level
    }
    set_dont_touch [get_nets $tree_nets]
}
