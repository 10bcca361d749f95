# SLVT share

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# Count the standard cells by flavour
# Fill and decap cells are CORE SPACER in the kit's LEF and taps are CORE WELLTAP.
set flavours [dict create]
set physical 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        incr physical
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set name [$master getName]
    if {[string match *$slvt_suffix $name]} {
        dict incr flavours SLVT
    } elseif {[string match *_L $name]} {
        dict incr flavours LVT
    } elseif {[string match *_R $name]} {
        dict incr flavours RVT
    } else {
        dict incr flavours other
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
    error "no standard cell was found"
}
if {$unplaced > 0 && $design_kind ne "netlist"} {
    error "$unplaced of $cells standard cells are not placed"
}
puts "check: $cells standard cells, $physical fill, decap and tap cells and $macros macros left out"
foreach flavour {LVT RVT SLVT other} {
    if {[dict exists $flavours $flavour]} {
        set count [dict get $flavours $flavour]
        puts [format "check: %-5s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
}

# Report the verdict
set slvt [expr {[dict exists $flavours SLVT] ? [dict get $flavours SLVT] : 0}]
set share [expr {double($slvt) / $cells}]
puts [format "SLVT share: %d of %d cells, %.2f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
    puts "SLVT share: FAIL"
    exit 1
}
puts "SLVT share: PASS"
