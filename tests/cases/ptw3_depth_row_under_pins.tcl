# ptw3 settings with the depth row at ptw's west offset

source [file join [file dirname [file normalize [info script]]] .. .. flow ptw3_settings.tcl]
set depth_west_offset 30.0
