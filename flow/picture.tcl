# Layout picture

source [file join [file dirname [file normalize [info script]]] paths.tcl]

# Read the layout
foreach lef $lef_files {
    read_lef $lef
}
set picture_stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_def $results_dir/$picture_stage.def

# Hide the layers that would cover the rest
# At this scale the rails, pins and straps cover the cells of a placement, and the chip grid on M8 and M9
# covers the routing of a finished layout.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8}
if {$picture_stage eq "6_final"} {
    set hidden_layers {M1 M8 M9 V0 V7 V8}
}
set hidden {}
foreach layer $hidden_layers {
    lappend hidden -display_option [list "Layers/$layer" false]
}

# Save the picture
file mkdir $reports_dir
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $picture_width {*}$hidden $reports_dir/$picture_stage.png
puts "picture: $reports_dir/$picture_stage.png"
