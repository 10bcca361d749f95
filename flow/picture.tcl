# Placement picture

source [file join [file dirname [file normalize [info script]]] paths.tcl]

# Read the layout
foreach lef $lef_files {
    read_lef $lef
}
read_def $results_dir/4_place.def

# Hide the metal layers
# Rails, pins and straps would cover the cells at this scale.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}

# Save the picture
file mkdir $reports_dir
save_image -width 1600 {*}$hidden $reports_dir/place.png
puts "picture: $reports_dir/place.png"
