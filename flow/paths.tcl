# Paths and settings

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]

# Read the level's own settings after the shared ones
# LEVEL_SETTINGS names them, relative to the project; a level without its own file names the shared one.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    set level_settings [file normalize [file join $project_dir $::env(LEVEL_SETTINGS)]]
    if {$level_settings ne [file normalize $flow_dir/settings.tcl]} {
        source $level_settings
    }
}

set design ptw
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$project_dir/build/ptw"}]
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$results_dir/reports"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/ptw_func.sdc"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

set lef_dir $platform_dir/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/$bank_master.lef $lef_dir/$depth_master.lef $lef_dir/$lead_master.lef]

# List the Liberty files of one corner (SS or FF), standard cells of every Vt, and of the SRAMs
# The fast files are the twins of the slow ones, because the platform holds a second, newer fast file
# of the RVT SIMPLE cells that has no slow twin.
set nldm_dir $platform_dir/lib/NLDM
proc cell_liberty_files {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach library [lsort [glob $::nldm_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            lappend files [string map [list _SS_ _${corner}_] $library]
        }
    }
    return $files
}
proc macro_liberty_files {} {
    return [lmap master [list $::bank_master $::depth_master $::lead_master] {string cat $::nldm_dir/$master.lib}]
}

# Find the instances of one macro in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Find the unit clock gates, the wrapper's gates that core_clk drives directly
proc unit_clock_gates {} {
    set net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $::unit_gate_pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
