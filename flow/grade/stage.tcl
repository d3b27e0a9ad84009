# One released stage script of a level, run with a speed grade's settings
#
#   GRADE_STAGE     the released stage script, e.g. flow/dms_tile/place.tcl
#   GRADE_SETTINGS  the grade's folder of settings, e.g. flow/dms_tile_fast
#   GRADE_AFTER     optional: the file after which the settings are read, where a script
#                   sources no setup.tcl (the tile's views source flow/lib/kit.tcl alone)
#
# The released scripts stay as they are. Each begins by sourcing its level's setup.tcl; right
# after that, the grade's setup.tcl is sourced, and then the grade's file of the same stage,
# where there is one. Those files set the grade's build folder, constraints and cells, and
# wrap commands where a stage does more than the released one.

foreach name {GRADE_STAGE GRADE_SETTINGS} {
    if {![info exists ::env($name)]} { error "grade: $name is not set" }
}
set ::grade_stage $::env(GRADE_STAGE)
set ::grade_settings $::env(GRADE_SETTINGS)
set ::grade_after [expr {[info exists ::env(GRADE_AFTER)] && $::env(GRADE_AFTER) ne ""
    ? "^[string map {. \\.} $::env(GRADE_AFTER)]\$" : {^flow/dms_[a-z]+/setup\.tcl$}}]
if {![file exists $::grade_settings/setup.tcl]} { error "grade: $::grade_settings/setup.tcl is missing" }

rename source grade_released_source
proc source {args} {
    set file [lindex $args end]
    set result [uplevel 1 [list grade_released_source {*}$args]]
    if {![info exists ::grade_loaded] && [regexp $::grade_after $file]} {
        set ::grade_loaded 1
        uplevel #0 [list grade_released_source $::grade_settings/setup.tcl]
        set stage_settings $::grade_settings/[file tail $::grade_stage]
        if {[file exists $stage_settings]} {
            uplevel #0 [list grade_released_source $stage_settings]
        }
        puts "grade: [file tail $::grade_settings] settings for [file tail $::grade_stage]"
    }
    return $result
}

uplevel #0 [list source $::grade_stage]
if {![info exists ::grade_loaded]} { error "grade: $::grade_stage sourced no file that matches $::grade_after, so no settings were applied" }
