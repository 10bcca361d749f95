# Layout settings with tg_ on the east edge

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set pin_regions [string map {"tg_* west" "tg_* east"} $pin_regions]
