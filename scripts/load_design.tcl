# Design for the target checks

set scripts_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $scripts_dir]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

proc require_file {path what} {
    if {![file isfile $path]} {
        error "$what $path does not exist"
    }
    return $path
}

# Read the settings, then any overrides
set settings_files [list $scripts_dir/check_settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
    lappend settings_files [file normalize $::env(CHECK_SETTINGS)]
}
foreach settings $settings_files {
    source [require_file $settings "settings file"]
}
puts "check: settings [join $settings_files {, }]"

# Find the kit
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    error "neither PLATFORM_DIR nor FLOW_HOME is set, so the kit cannot be found"
}

# Pick the design
# Without CHECK_DESIGN the placed layout is taken, or the synthesized netlist until there is one.
if {[info exists ::env(CHECK_DESIGN)]} {
    set design_file $::env(CHECK_DESIGN)
} elseif {[file isfile $project_dir/build/ptw/4_place.def]} {
    set design_file $project_dir/build/ptw/4_place.def
} else {
    set design_file $project_dir/build/ptw/1_synth.v
}
require_file $design_file "design"
switch -glob -- $design_file {
    *.def { set design_kind layout }
    *.odb { set design_kind database }
    *.v - *.v.gz { set design_kind netlist }
    default { error "design $design_file is neither DEF, ODB nor Verilog" }
}
puts "check: design $design_file ($design_kind, [clock format [file mtime $design_file] -format {%Y-%m-%d %H:%M}])"

# Read the layers and cells
# A database holds them already.
if {$design_kind ne "database"} {
    read_lef [require_file $platform_dir/lef/asap7_tech_1x_201209.lef "technology LEF"]
    foreach flavour {R L SL} {
        read_lef [require_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef "cell LEF"]
    }
    foreach master $macro_masters {
        read_lef [require_file $platform_dir/lef/$master.lef "macro LEF"]
    }
}

# Read the slow corner
# The kit's libraries repeat one warning on output timing groups hundreds of times.
suppress_message STA 1212
set liberty_count 0
foreach vt $vt_flavours {
    set libraries [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
    if {[llength $libraries] == 0} {
        error "no SS Liberty for $vt in $platform_dir/lib/NLDM"
    }
    foreach library $libraries {
        read_liberty $library
        incr liberty_count
    }
}
foreach master $macro_masters {
    read_liberty [require_file $platform_dir/lib/NLDM/$master.lib "macro Liberty"]
    incr liberty_count
}
puts "check: $liberty_count SS Liberty files ([join $vt_flavours {, }] and [llength $macro_masters] macros)"

# Load the design
switch $design_kind {
    layout {
        read_def $design_file
    }
    database {
        read_db $design_file
    }
    netlist {
        set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "ptw"}]
        read_verilog $design_file
        link_design $top
    }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "design $design_file holds no instances"
}
puts "check: [$block getName] with [llength [$block getInsts]] instances"
