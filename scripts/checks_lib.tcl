# Steps shared by the check sessions

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "pass $text"
}

proc finish {name} {
    global failures
    if {$failures} {
        puts "$name: $failures failures"
        exit 1
    }
    puts "$name: pass"
}

# A file named by an environment variable, which must be set and exist
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path]} {
        error "$variable names $path, which does not exist"
    }
    return $path
}

proc setting {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

proc read_cell_lefs {} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# The kit's cells at one corner, in the three thresholds that the layouts use
proc read_cell_libraries {corner} {
    global kit_dir
    set tag [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            if {![llength $files]} {
                error "no $group $vt library at $tag"
            }
            read_liberty [lindex $files end]
        }
    }
}

# One level's netlists, linked flat: the tile alone, or the top with every tile instance
# expanded from the tile's netlist. Each level's parasitics are read for its own nets, a
# tile's under its instance path.
proc read_level {level} {
    read_verilog [input_file CHECK_TILE_NETLIST]
    if {$level eq "top"} {
        read_verilog [input_file CHECK_TOP_NETLIST]
        link_design dms_top
    } else {
        link_design dms_tile
    }
    read_level_parasitics $level
}

proc tile_instances {} {
    lsort -dictionary [lmap cell [get_cells -filter "ref_name == dms_tile" *] { get_full_name $cell }]
}

proc read_level_parasitics {level} {
    set tile_spef [input_file CHECK_TILE_SPEF]
    if {$level eq "top"} {
        set tiles [tile_instances]
        if {[llength $tiles] != 12} {
            error "the top holds [llength $tiles] tiles, not 12"
        }
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
        read_spef [input_file CHECK_TOP_SPEF]
    } else {
        read_spef $tile_spef
    }
}

# The constraints of one mode, read once the parasitics are in. The SDC's loads come after
# the first reading, so the parasitics are read again behind it.
proc read_mode {level mode {sdc ""}} {
    set ::clock_tree_built 1
    if {$sdc eq ""} {
        set sdc constraints/dms_$level.$mode.sdc
        # A speed grade or a release with constraints of its own (CHECK_GRADE, as _fast or
        # _metal) reads its own file of a mode where it has one, and the released file of
        # the others.
        if {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne ""} {
            set graded constraints/dms_$level$::env(CHECK_GRADE).$mode.sdc
            if {[file exists $graded]} { set sdc $graded }
        }
    }
    if {$level eq "top"} {
        read_top_sdc $sdc
    } else {
        read_sdc $sdc
    }
    read_level_parasitics $level
}

# The top's port delays count from the mean clock arrival at the top's own registers, as in
# the top's own timing, where each tile is a macro. The tiles' registers are three quarters
# of the flat block's and would pull that mean some 150 ps later, so all_registers leaves
# them out while the SDC is read.
proc read_top_sdc {sdc} {
    set ::tile_prefixes [lmap tile [tile_instances] { string cat $tile / }]
    rename all_registers check_all_registers
    proc all_registers {args} {
        lmap object [check_all_registers {*}$args] {
            set name [get_full_name $object]
            if {[lsearch -exact $::tile_prefixes [string range $name 0 [string first / $name]]] >= 0} continue
            set object
        }
    }
    catch {read_sdc $sdc} message options
    rename all_registers {}
    rename check_all_registers all_registers
    return -options $options $message
}

# Nets without parasitics
# Only tie cells' nets, which hold constants, and drivers without loads may lack them.
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "annotation: cannot read the line '$line'"
        }
        if {[get_property $driver is_port]} {
            set net [get_nets -quiet [get_full_name $driver]]
        } else {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
            set net [get_nets -quiet -of_objects $driver]
        }
        # An output left open, as a full adder's unused carry, has no net and loads nothing.
        if {$net eq "" || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "parasitics: [llength $missing] loaded nets have none, first at [lindex $missing 0]"
    } else {
        pass "parasitics: every loaded net but the tie cells' is annotated"
    }
}

# Clock arrival at every register of a clock, in ps from the clock's edge: {pin {early late}}.
# Clock gates are left out, since they belong to the tree, and so are the registers of a
# clock generated from this one, which the query also returns.
proc register_arrivals {clock} {
    set clock_object [lindex [get_clocks $clock] 0]
    set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        with_output_to_variable text { report_arrival $pin }
        set times {}
        foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            dict set times $name [list [expr {$early - $edge}] [expr {$late - $edge}]]
        }
        if {[dict exists $times $clock]} {
            dict set found [get_full_name $pin] [dict get $times $clock]
        } elseif {![dict size $times]} {
            error "clock: no rising arrival at [get_full_name $pin]: $text"
        }
    }
    return $found
}
