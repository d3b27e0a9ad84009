# ASAP7 views and the hand-over between stages

set kit_dir $::env(FLOW_HOME)/platforms/asap7

proc read_kit {{corners {ss}}} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }

    set names {ss SS ff FF tt TT}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get $names $corner]
        foreach vt {LVT RVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                set file [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] end]
                if {[llength $corners] > 1} {
                    read_liberty -corner $corner $file
                } else {
                    read_liberty $file
                }
            }
        }
    }
    if {[info exists ::dont_use]} {
        set_dont_use $::dont_use
    }
}

proc read_wire_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc open_stage {stage {corners {ss}}} {
    global build
    read_kit $corners
    read_db $build/$stage.odb
    read_wire_rc
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}
