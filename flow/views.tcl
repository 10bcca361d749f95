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
    set block [ord::get_db_block]

    # Mark the clock ports as clocks
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "CLOCK"} {
            $bterm setSigType CLOCK
        }
    }

    # Hand M8 and M9 to the chip's grid
    # The abstract would block both layers over the whole block. Instead the M8 straps join the M9
    # straps as supply pins, and the vias to them are dropped, so the chip's straps may cross the
    # block wherever they land on a strap of their own net. Nothing is saved from this session.
    set grid_layers {M8 M9}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set bterm [lindex [$net getBTerms] 0]
        set pins 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {[lindex $layers 0] ni $grid_layers && [lindex $layers end] ni $grid_layers} continue
                if {![$box isVia] && $layers eq "M8"} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $bpin setPlacementStatus FIRM
                    incr pins
                }
                odb::dbSBox_destroy $box
            }
        }
        puts "views: [$net getName] gets $pins M8 straps as pins"
    }

    # Write the abstract, with every layer up to M7 blocked over the outline
    write_abstract_lef -bloat_occupied_layers $views_dir/ptw.lef

    file copy -force $results_dir/6_final.gds $views_dir/ptw.gds
    file copy -force $results_dir/6_final.v $views_dir/ptw.v
    file copy -force $results_dir/6_final.spef $views_dir/ptw.spef
    puts "views: ptw.lef ptw.gds ptw.v ptw.spef"
}
