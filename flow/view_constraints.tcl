# Hand-off constraints of one mode

set stage_input 6_final.odb
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set views_dir $results_dir/views
file mkdir $views_dir

# Read the final wires at both corners
foreach corner $corners {
    read_spef -corner $corner $results_dir/6_final.spef
}

# Count the budgets from the built tree
# Each budget then names the register nearest the mean clock arrival at SS and at FF, as in the
# final stage's reports, and the written file needs no script to read it.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the mode's constraints
set view_sdc $views_dir/[file tail $sdc_file]
write_sdc -no_timestamp $view_sdc

# Let the driving cell come from the corner in use
# With both corners loaded, the writer names the slow library of the ports' driving cell, and a
# session of the fast corner alone would not find it.
set channel [open $view_sdc]
set constraints [read $channel]
close $channel
set constraints [regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1}]
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
puts "views: [file tail $view_sdc]"
