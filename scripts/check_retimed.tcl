# Copied registers against the sign-off list

# Synthesis copies registers to hold fan-out, and the sign-off RTL check pairs none of the copies, so each
# copied register must stand in a [[retimed]] entry, or the readers of its copies do not pair with the RTL.
# What a listed register feeds is only compared over random runs, so the list must name nothing else, and an
# entry holds either registers without a reset, whose copies start apart from their originals until they
# first load, or registers with one, whose copies leave reset equal to them, so that its reason can hold.
lassign $argv netlist config
foreach {path what} [list $netlist netlist $config "sign-off configuration"] {
    if {$path eq "" || ![file readable $path]} {
        puts "retimed check: FAIL, cannot read the $what '$path'"
        exit 1
    }
}

# Collect every register with its reset and its copies
# Synthesis names a register NAME[BIT]$_TYPE_POLARITY_, and a copy NAME[BIT]_copyN$_TYPE_POLARITY_; types
# that begin with S have a synchronous reset.
set channel [open $netlist]
set text [read $channel]
close $channel
set registers {}
foreach {match name copy type} [regexp -all -inline {\\(\S+?)(_copy[0-9]+)?\$_([A-Z]+)_[A-Z0-9]+_\s} $text] {
    regsub {(\[[0-9]+\])+$} $name {} name
    set reset [string match S* $type]
    if {![dict exists $registers $name]} {
        dict set registers $name {reset 0 copied 0}
    }
    if {$reset} {
        dict set registers $name reset 1
    }
    if {$copy ne ""} {
        dict set registers $name copied 1
    }
}
set copies {}
set reset_copies 0
dict for {name state} $registers {
    if {[dict get $state copied]} {
        lappend copies $name
        incr reset_copies [dict get $state reset]
    }
}
puts "retimed check: [dict size $registers] registers in $netlist, [llength $copies] with copies, $reset_copies of them with a reset"
if {[llength $copies] == 0} {
    puts "retimed check: FAIL, no copied register was found, so the netlist is not the one that synthesis writes"
    exit 1
}

# Read the patterns of every [[retimed]] entry
set channel [open $config]
set patterns {}
set entry 0
set in_entry 0
set in_list 0
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
        set in_entry [expr {$line eq {[[retimed]]}}]
        incr entry $in_entry
        set in_list 0
        continue
    }
    if {$in_entry && [string match {registers*=*\[*} $line]} {
        set in_list 1
    }
    if {$in_list} {
        foreach {match pattern} [regexp -all -inline {"([^"]*)"} $line] {
            lappend patterns [list $entry $pattern]
        }
        if {[string match {*\]} $line]} {
            set in_list 0
        }
    }
}
close $channel
puts "retimed check: [llength $patterns] patterns in $entry entries of $config"

# Match a register name against a pattern as sign-off does
# Only * is special, and a bus's name stands for each of its bits.
proc matches {pattern name} {
    set parts {}
    foreach part [split $pattern *] {
        lappend parts [regsub -all {[][\\.^$|?+(){}]} $part {\\&}]
    }
    return [regexp "^[join $parts .*](\\\[\[0-9\]+\\\])*\$" $name]
}

# Find each copied register in the list
set missing {}
foreach name $copies {
    set found 0
    foreach item $patterns {
        if {[matches [lindex $item 1] $name]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend missing $name
    }
}

# Find patterns that name a register without copies, and entries that mix registers with and without a reset
set too_wide {}
set unused {}
array set kinds {}
foreach item $patterns {
    lassign $item entry pattern
    set used 0
    dict for {name state} $registers {
        if {![matches $pattern $name]} {
            continue
        }
        if {[dict get $state copied]} {
            set used 1
            set kinds($entry,[dict get $state reset]) $name
        } else {
            lappend too_wide "$pattern matches $name, which has no copy"
        }
    }
    if {!$used} {
        lappend unused $pattern
    }
}
set mixed {}
for {set index 1} {$index <= $entry} {incr index} {
    if {[info exists kinds($index,0)] && [info exists kinds($index,1)]} {
        lappend mixed "entry $index holds $kinds($index,0) without a reset and $kinds($index,1) with one"
    }
}

# Report the verdict
proc report_failure {heading lines} {
    if {[llength $lines] == 0} {
        return 0
    }
    puts "retimed check: FAIL, [llength $lines] $heading:"
    foreach line $lines {
        puts "  $line"
    }
    return 1
}
set failed 0
incr failed [report_failure "copied registers are in no \[\[retimed\]\] entry" $missing]
incr failed [report_failure "listed registers have no copy" $too_wide]
incr failed [report_failure "patterns match no copied register" $unused]
incr failed [report_failure "entries mix registers with and without a reset" $mixed]
if {$failed} {
    exit 1
}
puts "retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart"
