# Copied registers against the sign-off list

# Synthesis copies registers to hold fan-out, and the sign-off RTL check must find every copied register
# among its [[retimed]] entries, or the copies' readers do not pair with the RTL.
lassign $argv netlist config
foreach {path what} [list $netlist netlist $config "sign-off configuration"] {
    if {$path eq "" || ![file readable $path]} {
        puts "retimed check: FAIL, cannot read the $what '$path'"
        exit 1
    }
}

# Collect the registers that have copies
set channel [open $netlist]
set text [read $channel]
close $channel
set copied {}
foreach {match name} [regexp -all -inline {\\(\S+?)_copy[0-9]+(?:\$_[A-Z0-9_]+_)?\s} $text] {
    regsub {(\[[0-9]+\])+$} $name {} name
    dict set copied $name 1
}
set copied [lsort [dict keys $copied]]
puts "retimed check: [llength $copied] registers with copies in $netlist"
if {[llength $copied] == 0} {
    puts "retimed check: FAIL, no copy found, so the netlist is not the one that synthesis writes"
    exit 1
}

# Read the patterns of every [[retimed]] entry
set channel [open $config]
set patterns {}
set in_entry 0
set in_list 0
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
        set in_entry [expr {$line eq {[[retimed]]}}]
        set in_list 0
        continue
    }
    if {$in_entry && [string match {registers*=*\[*} $line]} {
        set in_list 1
    }
    if {$in_list} {
        foreach {match pattern} [regexp -all -inline {"([^"]*)"} $line] {
            lappend patterns $pattern
        }
        if {[string match {*\]} $line]} {
            set in_list 0
        }
    }
}
close $channel
puts "retimed check: [llength $patterns] patterns in $config"

# Match each copied register
set missing {}
foreach name $copied {
    set found 0
    foreach pattern $patterns {
        if {[string match $pattern $name] || [string match $pattern "$name\[0\]"]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts "retimed check: FAIL, [llength $missing] copied registers are in no \[\[retimed\]\] entry:"
    foreach name $missing {
        puts "  $name"
    }
    exit 1
}
puts "retimed check: PASS, every copied register is listed"
