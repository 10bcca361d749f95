# Placement picture

source [file join [file dirname [file normalize [info script]]] paths.tcl]

# Read the layout
foreach lef $lef_files {
    read_lef $lef
}
read_def $results_dir/4_place.def

# Hide the straps above the rails
# The M5 to M9 straps would cover the cells.
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}

# Save the picture
file mkdir $reports_dir
save_image -width 1600 {*}$hidden $reports_dir/place.png
puts "picture: $reports_dir/place.png"
