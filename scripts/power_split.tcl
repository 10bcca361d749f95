# Power split

set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set work_dir $::env(WORK_DIR)
set scope $::env(ACTIVITY_SCOPE)
set report_file $::env(SPLIT_REPORT)
set register_rows [expr {[info exists ::env(SPLIT_ROWS)] ? $::env(SPLIT_ROWS) : 60}]
source [file join [file dirname [info script]] power_common.tcl]

# Annotate the full-load window of the workload (SPLIT_RUN full) or the idle window (idle)
set run [expr {[info exists ::env(SPLIT_RUN)] ? $::env(SPLIT_RUN) : "full"}]
if {$run ni {full idle}} {
    error "SPLIT_RUN is $run, not full or idle"
}
set share [annotate_run $run $::env([string toupper $run]_ACTIVITY)]
if {$share < 0.95} {
    error [format "the %s run annotates %.1f%% of the pins, under 95%%" $run [expr {100.0 * $share}]]
}
set scene [sta::cmd_scene]
set period_ns [expr {[get_property [get_clocks core_clk] period] / 1000.0}]

# Walk each clock from its port through buffers, inverters and clock gates (by the kit's cell names)
# Every cell on the way is clock network. Each register that the walk reaches takes the name of the
# last clock gate above it, or of the clock where it has none.
set clock_cells [dict create]
set register_gate [dict create]
foreach clock {core_clk cfg_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] $clock]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set through 0
            set next_gate $gate
            if {[string match ICG* [$master getName]]} {
                set through 1
                set next_gate [$inst getName]
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                set through 1
            }
            if {$through} {
                if {[dict exists $clock_cells [$inst getName]]} continue
                dict set clock_cells [$inst getName] $clock
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next_gate]
                    }
                }
            } else {
                dict set register_gate [$inst getName] $gate
            }
        }
    }
}

# Read the names that the flow gives to repair cells and register bits
set name_patterns [dict create]
set channel [open [file join [file dirname [info script]] cell_names.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+(\S+)$} [string trim $line] -> kind pattern]} {
        dict lappend name_patterns $kind $pattern
    }
}
close $channel
foreach kind {hold repair port register} {
    if {![dict exists $name_patterns $kind]} {
        error "cell_names.txt gives no $kind pattern"
    }
}
proc is_kind {kind name} {
    foreach pattern [dict get $::name_patterns $kind] {
        if {[regexp -- $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Give each instance its kind
proc kind_of {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[dict exists $::clock_cells $name]} {
        return clock
    }
    if {[dict exists $::register_gate $name]} {
        return register
    }
    foreach kind {hold repair port} {
        if {[is_kind $kind $name]} {
            return $kind
        }
    }
    return logic
}
set kind_names {
    clock    "clock network: tree buffers and clock gates"
    register "registers: clock pin and internal power"
    logic    "logic"
    repair   "setup and electrical repair buffers"
    hold     "hold repair buffers"
    port     "port buffers"
}

# Sum the power of each kind, the leakage by threshold, and each register
proc add {array_name key values} {
    upvar $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0 0 0 0}
    }
    lassign $sums($key) count internal switching leakage total
    lassign $values a b c d
    set sums($key) [list [expr {$count + 1}] [expr {$internal + $a}] [expr {$switching + $b}] \
        [expr {$leakage + $c}] [expr {$total + $d}]]
}

# Read the share of clock cycles in which each register's output moves
# A register that loads in a share f of cycles moves in at most f of them, so this is a lower bound of
# its load fraction.
proc output_moves {inst} {
    foreach pin {QN Q} {
        set found [get_pins -quiet [$inst getName]/$pin]
        if {$found eq ""} continue
        set activity [get_property $found activity]
        # The timer gives the transition density per second and the share of time at 1
        return [expr {[lindex $activity 0] * $::period_ns * 1e-9}]
    }
    return 0.0
}

foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq "macro"} continue
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
        set kind fill
    }
    set values [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    add kinds $kind $values
    if {$kind ne "fill" && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        add vts $flavour $values
    }
    if {$kind eq "register"} {
        # Group the bits of one RTL register
        set name [string map {\\ {}} [$inst getName]]
        foreach mark [dict get $name_patterns register] {
            regsub -- $mark $name {} name
        }
        add registers $name $values
        set moves [output_moves $inst]
        if {![info exists register_moves($name)]} {
            set register_moves($name) 0.0
            set register_gates($name) {}
        }
        set register_moves($name) [expr {$register_moves($name) + $moves}]
        set gate [dict get $register_gate [$inst getName]]
        if {$gate ni {core_clk cfg_clk}} {
            set gate [expr {[regexp {^clockgate} $gate] ? "synthesis gate" : "unit gate"}]
        }
        if {$gate ni $register_gates($name)} {
            lappend register_gates($name) $gate
        }
    }
}

# Write the report
set out [open $report_file w]
proc line {text} {
    puts $::out $text
    puts "split: $text"
}
set total_internal 0.0
set total_switching 0.0
set total_leakage 0.0
set total 0.0
foreach kind [dict keys $kind_names] {
    if {[info exists kinds($kind)]} {
        lassign $kinds($kind) count internal switching leakage sum
        set total [expr {$total + $sum}]
    }
}
if {[info exists kinds(fill)]} {
    set total [expr {$total + [lindex $kinds(fill) 4]}]
}
line [format "standard-cell power at %s in the %s run: %.3f mW" $power_corner $run [expr {1000.0 * $total}]]
line ""
line [format "%-44s %8s %9s %9s %9s %9s %6s" kind cells internal switching leakage total share]
foreach {kind title} [concat $kind_names [list fill "taps, fill and decaps"]] {
    if {![info exists kinds($kind)]} {
        set kinds($kind) {0 0 0 0 0}
    }
    lassign $kinds($kind) count internal switching leakage sum
    line [format "%-44s %8d %9.3f %9.3f %9.3f %9.3f %5.1f%%" $title $count [expr {1000.0 * $internal}] \
        [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $sum}] [expr {100.0 * $sum / $total}]]
}
line ""
line "leakage by threshold voltage, taps, fill and decaps left out"
line [format "%-10s %8s %9s" threshold cells leakage]
foreach {flavour title} {R RVT L LVT SL SLVT} {
    if {![info exists vts($flavour)]} continue
    lassign $vts($flavour) count internal switching leakage sum
    line [format "%-10s %8d %9.3f" $title $count [expr {1000.0 * $leakage}]]
}
line ""
line "registers by internal power; moves is the mean share of cycles in which a bit's output changes,"
line "a lower bound of the share in which it loads"
line [format "%-56s %5s %9s %8s %7s  %s" register bits internal per-bit moves clock]
set rows {}
foreach name [array names registers] {
    lappend rows [list $name {*}$registers($name)]
}
set listed 0
set listed_power 0.0
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name count internal switching leakage sum
    if {$listed < $register_rows} {
        line [format "%-56s %5d %9.4f %8.5f %6.2f%%  %s" $name $count [expr {1000.0 * $internal}] \
            [expr {1000.0 * $internal / $count}] [expr {100.0 * $register_moves($name) / $count}] \
            [join $register_gates($name) {, }]]
        set listed_power [expr {$listed_power + $internal}]
    }
    incr listed
}
line [format "%d registers in all, the first %d listed with %.3f mW of internal power" $listed \
    [expr {min($listed, $register_rows)}] [expr {1000.0 * $listed_power}]]
close $out
