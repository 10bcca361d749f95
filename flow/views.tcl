# Hand-off views

source [file join [file dirname [file normalize [info script]]] paths.tcl]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set views_dir $results_dir/views
file mkdir $views_dir

# Read this corner's libraries alone
# With both corners loaded, the fast model would take the slow clock-to-output and hide hold at the top.
foreach library [concat [cell_liberty_files [string toupper $view_corner]] [macro_liberty_files]] {
    read_liberty $library
}
read_db $results_dir/6_final.odb

# Read the constraints without the ports' driving cells
# A driving cell on the clock port would enter every arc of the model, so the top would see hold
# about 25 ps better than it is. The copy is no view, so it stays out of the views folder.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set channel [file tempfile model_sdc ptw_model.sdc]
foreach line [split $constraints \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# Write the timing model
write_timing_model -library_name ptw_$view_corner $views_dir/ptw_$view_corner.lib
puts "views: ptw_$view_corner.lib"

# Write the corner-free views once
if {$view_corner eq "ss"} {
    write_abstract_lef $views_dir/ptw.lef
    file copy -force $results_dir/6_final.gds $views_dir/ptw.gds
    file copy -force $results_dir/6_final.v $views_dir/ptw.v
    file copy -force $results_dir/6_final.spef $views_dir/ptw.spef
    puts "views: ptw.lef ptw.gds ptw.v ptw.spef"
}
