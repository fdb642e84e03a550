set check_dir [file dirname [file normalize [info script]]]
set repository [file normalize [file join $check_dir .. ..]]
set platform_dir /opt/orfs/flow/platforms/asap7
set failures 0
set report_lines {}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting TIMING_DB build/flow/results/final.odb]
set spef [setting TIMING_SPEF build/flow/results/final.spef]
set parasitics [setting TIMING_PARASITICS spef]
set report_dir [setting TIMING_REPORTS build/checks/timing]
file mkdir $report_dir

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

proc result {name problems {figure ""}} {
    set text [expr {$figure eq "" ? $name : "$name: $figure"}]
    if {[llength $problems]} {
        incr ::failures
        note "FAIL $text"
        foreach problem [lrange $problems 0 19] {
            note "  $problem"
        }
        if {[llength $problems] > 20} {
            note "  ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        note "PASS $text"
    }
}

proc finish {name} {
    set channel [open [file join $::report_dir $name.rpt] w]
    puts $channel [join $::report_lines "\n"]
    close $channel
    puts "$name: $::database, $::failures failed"
    if {$::failures} {
        exit 1
    }
}

proc master_area {master} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Taps, end caps, fill and decap (CORE_SPACER in this kit) and macros are not standard cells.
proc is_standard_cell {master} {
    set type [$master getType]
    return [expr {![$master isBlock] && $type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]}]
}

# TT, SS or FF views of the three flavours, and the macros' one typical view at every corner. The two
# suppressed warnings are the ones the flow also silences, raised by the kit's views for every cell.
proc read_corner_libraries {corner} {
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    set corner [string toupper $corner]
    set lib_dir $::platform_dir/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach group [list AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib
}

proc read_database {} {
    if {![file readable $::database]} {
        error "cannot read database $::database"
    }
    read_db $::database
}

# Extracted parasitics by default. Placement estimates stand in before routing and are named in every
# report, so no figure from them is taken for a routed one.
proc read_parasitics {} {
    if {$::parasitics eq "spef"} {
        if {![file readable $::spef]} {
            error "cannot read SPEF $::spef"
        }
        read_spef $::spef
        note "parasitics: $::spef"
    } elseif {$::parasitics eq "placement"} {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
        note "parasitics: placement estimate, not extracted"
    } else {
        error "TIMING_PARASITICS is '$::parasitics', expected spef or placement"
    }
}

proc read_mode {mode} {
    if {$mode ni {func shift}} {
        error "mode '$mode', expected func or shift"
    }
    set ::clock_tree_built 1
    read_sdc [file join $::repository constraints $mode.sdc]
    if {$mode eq "shift" && [setting TIMING_SHIFT_GATES 1]} {
        read_sdc [file join $::repository constraints shift_clock_gates.sdc]
    }
    set ideal {}
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            lappend ideal [get_name $clock]
        }
    }
    if {[llength $ideal]} {
        error "clocks still ideal after the $mode constraints: $ideal"
    }
}

# Every driver with a load must carry extracted parasitics, or the timer sees a bare pin load. Drivers
# of nets without loads (unused macro outputs, dummy clock loads) have nothing to extract.
proc check_annotation {} {
    tee -variable summary -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $summary -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $summary -> partial]} {
        error "cannot read the parasitic annotation summary"
    }
    set problems {}
    set unloaded 0
    foreach line [split $summary "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "cannot find the unannotated driver $name"
        }
        set loads 0
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            foreach other [get_pins -of_objects $net] {
                if {[get_property $other direction] eq "input"} {
                    incr loads
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    incr loads
                }
            }
        }
        if {$loads} {
            lappend problems "$name drives $loads pins"
        } else {
            incr unloaded
        }
    }
    result "parasitics annotated" $problems \
        "$unannotated unannotated and $partial partially annotated drivers, $unloaded of them without loads"
}
