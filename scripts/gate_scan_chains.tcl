# Scan chain trace

set netlist $::env(NETLIST)
set chains_file $::env(CHAINS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set chain_count 16

# Read the cells and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $netlist
link_design ptw
set block [ord::get_db_block]
puts "scan: [llength [$block getInsts]] instances in $netlist"

# Tell a buffer or an inverter by its pins
proc repeater_kind {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    if {[lsort $pins] ne {A Y}} {
        return ""
    }
    return [expr {[string match *INV* [$master getName]] ? "inverter" : "buffer"}]
}

# Find where the chain goes from a net
# A net can feed functional logic and other output ports as well, so only scan inputs, lockup latches,
# scan outputs and the repeaters that lead to one of them are followed. The result lists each such end with the number of
# inverters on the way.
proc chain_ends {net inverters} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend ends [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend ends [list flop $inst $inverters]
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
            lappend ends [list latch $inst $inverters]
        } elseif {[set kind [repeater_kind $master]] ne ""} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend ends {*}[chain_ends $output [expr {$inverters + ($kind eq "inverter")}]]
            }
        }
    }
    return $ends
}

# Count the scan flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr plain_flops
    }
}
puts "scan: $scan_flops scan flops, $plain_flops flops without scan"

# Count the chains by their ports
set failures 0
set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
puts "scan: $inputs scan inputs and $outputs scan outputs"
if {$inputs != $chain_count || $outputs != $chain_count} {
    puts "scan: FAIL the design must have $chain_count chains"
    incr failures
}

# Walk every chain from its scan input to its scan output
set chained 0
set seen [dict create]
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        puts "scan: FAIL chain $chain has no scan_in or scan_out port"
        incr failures
        continue
    }
    set net [$input getNet]
    set flops 0
    set latches 0
    set inverters 0
    set problem ""
    while {$problem eq ""} {
        set ends [chain_ends $net 0]
        if {[llength $ends] != 1} {
            set names [lmap end $ends {expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [[lindex $end 1] getName]}}]
            set problem "net [$net getName] after $flops flops leads to [llength $ends] chain ends ([join [lrange $names 0 3] {, }])"
            break
        }
        lassign [lindex $ends 0] kind target path_inverters
        incr inverters $path_inverters
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set problem "ends at $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $seen $name]} {
            set problem "reaches $name a second time"
            break
        }
        dict set seen $name $chain
        if {$kind eq "flop"} {
            incr flops
            set net [[$target findITerm QN] getNet]
        } else {
            incr latches
            set net [[$target findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            set problem "$name drives no net"
        }
    }
    if {$problem ne ""} {
        puts "scan: FAIL chain $chain $problem"
        incr failures
        continue
    }

    # Each SDFH has QN alone, so every flop inverts, and each inverter on the way does too
    set inverted [expr {($flops + $inverters) % 2}]
    puts "scan: chain $chain has $flops flops, $latches lockup latches, $inverters inverters, output [expr {$inverted ? "inverted" : "true"}]"
    lappend records "$chain $flops $latches $inverted"
    incr chained $flops
}

# Check that every scan flop is in a chain
puts "scan: $chained of $scan_flops scan flops are in the chains"
if {$chained != $scan_flops} {
    puts "scan: FAIL [expr {$scan_flops - $chained}] scan flops are in no chain"
    incr failures
}

set channel [open $chains_file w]
puts $channel [join $records \n]
close $channel
if {$failures > 0} {
    puts "scan: FAIL $failures faults in the chains"
    exit 1
}
puts "scan: [llength $records] chains traced"
