source [file join [file dirname [info script]] session.tcl]

# One corner per session, since latencies can mix once several corners are loaded.
set corner [string tolower [setting TIMING_CORNER tt]]
set mode [setting TIMING_MODE func]
if {$corner ni {ss tt ff}} {
    error "TIMING_CORNER is '$corner', expected ss, tt or ff"
}
set limit_skew 80.0
set limit_insertion 350.0
set limit_mean_offset 40.0

note "clock tree, $mode mode, $corner corner, $database"
read_corner_libraries $corner
read_database
read_parasitics
if {$parasitics eq "spef"} {
    check_annotation
}
read_mode $mode

# The limits describe the built tree, so its latencies are taken without the OCV derates, which
# sign-off applies to the timing paths.
unset_timing_derate
note "latencies from the clock port, propagated, without OCV derates"

# sinks
# Clock gates pass the clock on, so the registers behind them are the sinks. Macro clock pins are
# sinks too, and the timer lists only some of them as register clock pins.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![get_property [$pin instance] is_clock_gate]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macros {}
set macro_sinks {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory]} {
        continue
    }
    lappend macros $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property [$pin liberty_port] is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            dict set macro_sinks [get_full_name $pin] $pin
        }
    }
}
if {![dict size $macro_sinks]} {
    error "no macro clock pins found"
}

# latency of each clock's rising edge at each sink
worst_slack -max
set latencies {}
set unreached {}
dict for {name pin} $sinks {
    set found {}
    foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
                continue
            }
            if {$edge ne "^"} {
                continue
            }
            if {$kind ne "prop"} {
                $paths finish
                error "$clock reaches $name as an ideal clock"
            }
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
                dict set found $clock $latency
            }
        }
        $paths finish
    }
    if {![dict size $found]} {
        lappend unreached $name
    }
    dict for {clock latency} $found {
        dict lappend latencies $clock [list [sta::time_sta_ui $latency] $name]
    }
}
note "sinks: [dict size $sinks], of which [dict size $macro_sinks] macro clock pins"

proc summary {entries} {
    set entries [lsort -real -index 0 $entries]
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $entries 0] low low_sink
    lassign [lindex $entries end] high high_sink
    return [dict create count [llength $entries] min $low max $high mean [expr {$total / [llength $entries]}] \
        skew [expr {$high - $low}] min_sink $low_sink max_sink $high_sink]
}

set limited [expr {$mode eq "func" ? {core_clk eq_clk} : {}}]
set reported [expr {$mode eq "func" ? {core_clk eq_clk apb_clk} : {scan_clk}}]
set means {}
foreach clock $reported {
    if {![dict exists $latencies $clock]} {
        result "$clock $corner sinks" [list "$clock reaches no sink"]
        continue
    }
    set entries [dict get $latencies $clock]
    set figures [summary $entries]
    dict set means $clock [dict get $figures mean]
    note [format "%s %s: %d sinks, min %.1f, max %.1f, mean %.1f, skew %.1f ps" $clock $corner \
        [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean] [dict get $figures skew]]
    note "  earliest [dict get $figures min_sink], latest [dict get $figures max_sink]"
    set registers {}
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry latency name
        if {[dict exists $macro_sinks $name]} {
            note [format "  macro %s %.1f ps" $name $latency]
        } else {
            lappend registers $entry
        }
    }
    if {[llength $registers] && [llength $registers] < [llength $entries]} {
        set register_figures [summary $registers]
        note [format "  registers alone: min %.1f, max %.1f, mean %.1f, skew %.1f ps" [dict get $register_figures min] \
            [dict get $register_figures max] [dict get $register_figures mean] [dict get $register_figures skew]]
    }
    if {$clock ni $limited} {
        continue
    }
    set problems {}
    if {[dict get $figures skew] > $limit_skew} {
        lappend problems [format "skew %.1f ps exceeds %.0f ps" [dict get $figures skew] $limit_skew]
    }
    result "$clock $corner skew" $problems [format "%.1f ps, limit %.0f ps" [dict get $figures skew] $limit_skew]
    set problems {}
    if {[dict get $figures max] > $limit_insertion} {
        lappend problems [format "insertion %.1f ps exceeds %.0f ps" [dict get $figures max] $limit_insertion]
    }
    result "$clock $corner insertion" $problems [format "%.1f ps, limit %.0f ps" [dict get $figures max] $limit_insertion]
}

if {$mode eq "func" && [dict exists $means core_clk] && [dict exists $means eq_clk]} {
    set offset [expr {[dict get $means core_clk] - [dict get $means eq_clk]}]
    set problems {}
    if {abs($offset) > $limit_mean_offset} {
        lappend problems [format "core_clk mean minus eq_clk mean is %.1f ps, beyond %.0f ps" $offset $limit_mean_offset]
    }
    result "core_clk to eq_clk mean $corner" $problems [format "%.1f ps, limit %.0f ps" $offset $limit_mean_offset]
}

result "every sink clocked" $unreached "[llength $unreached] of [dict size $sinks] sinks without a clock"

# A macro hung on another domain's tree still counts as a clocked sink, so each macro's clock is
# compared with the clocks of the registers that drive its inputs.
if {$mode eq "func"} {
    set problems {}
    foreach inst $macros {
        set inputs {}
        set own {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property [$pin liberty_port] is_clock]} {
                lappend own {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
            } else {
                lappend inputs $pin
            }
        }
        set feeding {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend feeding {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
            }
        }
        set own [lsort -unique $own]
        set feeding [lsort -unique $feeding]
        set foreign 0
        foreach clock $own {
            if {$clock ni $feeding} {
                set foreign 1
            }
        }
        if {![llength $own] || ![llength $feeding] || $foreign} {
            lappend problems "[get_full_name $inst] is clocked by [join $own +], its inputs come from [join $feeding +]"
        }
    }
    result "macro clocks match their input registers" $problems "[llength $macros] macros"
}

finish clock_tree_${mode}_$corner
