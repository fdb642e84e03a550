source [file join [file dirname [info script]] common.tcl]

# Threshold-voltage swaps on the routed database, on extracted parasitics. The kit's three flavours
# of a cell differ only in their implant layers, so a swap needs no new wire. A round that inserted
# hold buffers and rerouted their nets incrementally made the router start over on every net, on top
# of the existing wires (1.6 million markers at 60% of its first iteration), so nothing is moved here.
# Extraction rewrites the router's wires into a form that the DRC reads as tens of thousands of
# markers, so this session only chooses the swaps; flow/eco_apply.tcl makes them on the database.
set mode $::env(ECO_MODE)
load_stage $build_dir/$::env(ECO_INPUT).odb {ss tt ff}
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
read_mode_sdc $mode

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir $output.spef]
write_spef $spef
# One read for each corner: read once in this three-corner session, the extraction gave SS its own
# figures, but the far loads of an 89-load net read 290 ps at TT (310 read per corner) and 64 ps at
# FF, no more than their driver's output, where FF alone, like sign-off, reads 326 ps.
foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
}
report_checks -path_delay min -scenes ff -group_path_count 3 -sort_by_slack > $reports/${output}_before_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -sort_by_slack > $reports/${output}_before_setup.rpt

proc eco_slacks {} {
    return [format "setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "eco: $mode before, [eco_slacks]"

# flavours from slow to fast
set flavours {_75t_R _75t_L _75t_SL}

proc flavour_twin {master step} {
    set name [$master getName]
    set index -1
    foreach flavour $::flavours {
        if {[string match "*$flavour" $name]} {
            set index [lsearch -exact $::flavours $flavour]
        }
    }
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $::flavours]} {
        return ""
    }
    set twin [string range $name 0 end-[string length [lindex $::flavours $index]]][lindex $::flavours $next]
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# data-path cells of a path, clock tree and macros left out
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {!$clock_cell && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}


# worst setup slack through any pin of a cell, in ps
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swaps 0

# setup: the cells of each failing path move one flavour faster, a round at a time
# A swap changes the timing graph under the paths found, so each round chooses first and swaps after.
proc swap_chosen {chosen} {
    dict for {name twin} $chosen {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        incr ::swaps
    }
}

if {$mode eq "func"} {
    for {set round 0} {$round < 8 && [sta::worst_slack_cmd max] < 0.0} {incr round} {
        set chosen {}
        foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max 0] {
            foreach inst [path_cells $path_end] {
                set twin [flavour_twin [$inst getMaster] 1]
                if {$twin ne ""} {
                    dict set chosen [$inst getName] $twin
                }
            }
        }
        if {![dict size $chosen]} {
            break
        }
        swap_chosen $chosen
        puts "eco: setup round $round, $swaps swaps, [eco_slacks]"
    }
}

# hold: on each path under the margin one cell with setup to spare moves one flavour slower
# Sign-off's extraction read shift hold 3.5 ps worse than this session's on the third pass, so the
# rounds work to a 5 ps margin.
set setup_spare_ps 30.0
set hold_margin_ps 5.0
for {set round 0} {$round < 12 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin_ps} {incr round} {
    # a slack query drops the paths found, so their cells are listed before any query
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 500 \
                          -endpoint_path_count 1 -slack_max $hold_margin_ps] {
        lappend paths [path_cells $path_end]
    }
    set chosen {}
    foreach cells $paths {
        foreach inst $cells {
            set twin [flavour_twin [$inst getMaster] -1]
            if {$twin ne "" && ![dict exists $chosen [$inst getName]] && [cell_setup_slack $inst] > $setup_spare_ps} {
                dict set chosen [$inst getName] $twin
                break
            }
        }
    }
    if {![dict size $chosen]} {
        break
    }
    swap_chosen $chosen
    puts "eco: hold round $round, $swaps swaps, [eco_slacks]"
}

# slew: the driver of each net within 5% of the limit moves one flavour faster
# Coupling to neighbours on long, detoured nets read up to 37% above the layer estimate that repair at
# global route works to, so the last slew misses are only seen here. The limit is tightened for the
# search alone. The database keeps bus brackets in instance names escaped.
if {$mode eq "func"} {
    set_max_transition [expr {0.95 * 320.0}] [current_design]
    set slew_report [file join $reports ${output}_slew.rpt]
    report_check_types -max_slew -violators > $slew_report
    set chosen {}
    set unmatched 0
    set input [open $slew_report]
    while {[gets $input line] >= 0} {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {$iterm eq "NULL"} {
            if {[$block findBTerm $pin_name] ne "NULL"} {
                puts "eco: slew at port $pin_name"
            } else {
                incr unmatched
            }
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            puts "eco: slew at $pin_name, driven from a port"
            continue
        }
        set inst [$driver getInst]
        set twin [flavour_twin [$inst getMaster] 1]
        if {$twin eq ""} {
            puts "eco: slew at $pin_name, driver [$inst getName] has no faster flavour"
        } else {
            dict set chosen [$inst getName] $twin
        }
    }
    close $input
    if {$unmatched} {
        error "eco: $unmatched slew report lines name no driver in the database"
    }
    swap_chosen $chosen
    puts "eco: slew, [dict size $chosen] drivers one flavour faster, [eco_slacks]"
    set_max_transition 320.0 [current_design]
}

puts "eco: $mode after $swaps swaps, [eco_slacks]"
report_checks -path_delay min -scenes ff -group_path_count 3 -sort_by_slack > $reports/${output}_after_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -sort_by_slack > $reports/${output}_after_setup.rpt

# swap list
set swap_file [open [file join $build_dir ${output}_swaps.txt] w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        puts $swap_file [list [$inst getName] [[$inst getMaster] getName]]
    }
}
close $swap_file
