source [file join [file dirname [info script]] .. .. flow common.tcl]

# One mode a session: ECO_MODE is func or shift.
set mode $::env(ECO_MODE)
load_stage $::env(ECO_INPUT) {ss tt ff}
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set ::clock_tree_built 1
read_mode_sdc $mode

# The edit moved pins off nets of the extraction, which the reader reports pin by pin.
suppress_message STA 1010
suppress_message STA 1651

# New and changed nets get placement estimates; the rest keep sign-off's extraction of release 1.1. A
# second read_spef would replace the first, so the two are merged into one file a corner
# (eco/restart/spef_merge.py). Nets that the repairs change later are estimated again by the resizer.
set parasitics [file join $build_dir parasitics_$mode]
file mkdir $parasitics
estimate_parasitics -placement -spef_file $parasitics/estimate.spef
foreach corner {ss tt ff} {
    set start [string map [list CORNER [string toupper $corner]] $::env(ECO_SPEF)]
    puts [exec python3 [file join $::flow_root eco restart spef_merge.py] $start $parasitics/estimate_$corner.spef \
              $reports/eco_branch_nets.txt $parasitics/$corner.spef]
    read_spef -corner $corner $parasitics/$corner.spef
}

# Only the cells and nets that the edit made or changed may be repaired.
# names hold escaped brackets, so the lines are cut as text, not read as lists
set new_cells {}
set lists [expr {$mode eq "func" ? {eco_cells.txt} : {eco_cells.txt eco_cells_func.txt}}]
foreach list_file $lists {
    set stream [open $reports/$list_file]
    foreach line [split [read $stream] "\n"] {
        if {$line ne ""} {
            dict set new_cells [lindex [split $line " "] 0] 1
        }
    }
    close $stream
}
set stream [open $reports/eco_nets.txt]
set open_nets {}
foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
        dict set open_nets $line 1
    }
}
close $stream
set held_cells {}
set flagged_cells {}
set flagged_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend flagged_cells $inst
        }
        lappend held_cells [$inst getName]
    }
}
set held_cells [lsort $held_cells]
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![string match eco2_* [$net getName]] && ![$net isSpecial]} {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend flagged_nets $net
        }
        incr held_nets
    }
}
puts "eco repair: [llength $held_cells] cells and $held_nets nets held"


proc slack_line {label} {
    set line $label
    # each query drops the paths of the one before, so a slack is read at once
    foreach corner {ss tt ff} {
        set setup [[lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
        set hold [[lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
        append line [format ", %s setup %.1f hold %.1f" $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    }
    puts "eco repair $::mode: $line"
    return $line
}

set summary [open $reports/eco_repair_$mode.txt w]
puts $summary [slack_line before]
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/eco_repair_${mode}_hold_before.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack > $reports/eco_repair_${mode}_setup_before.rpt

set before [llength [$block getInsts]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_repair_${mode}_electrical.rpt
# margins: setup at SS is repaired to this margin on the paths through new cells
set setup_margin_ps 30.0
set hold_margin_ps 10.0
set setup_floor_ps 40.0
# A new flop's clock pin hangs on an old leaf whose extraction lacks its branch, so the flop is clocked
# later than this stage sees: 41 ps at FF on the first ECO 2 layout, whose flops sat up to 7 um from
# their leaf. Hold into new flops keeps this margin on top of the hold margin.
set new_flop_margin_ps 25.0
# Slew, capacitance and setup are repaired on the new nets only: every net that release 1.1 had stays
# held here, the changed ones too (they only lost a load or gained one), and every old cell.
set opened {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![string match eco2_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend opened $net
    }
}
# The buffers that repair_design puts on a new net may go in front of an old cell's pin, which a held
# cell refuses (RSZ-3006), so the old cells are free here; they drive only held nets, which the repair
# leaves. Setup is then repaired by sizing new cells only, with the old ones held again.
foreach inst $flagged_cells {
    $inst setDoNotTouch 0
}
# The resizer passes over a net held constant by case analysis, but sign-off checks its slew too: the
# first ECO 2 layout had 584 ps on the new loads of scan_mode, which func holds at 0.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_mode]
}
repair_design
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
}
foreach inst $flagged_cells {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -skip_buffering -skip_gate_cloning
foreach net $opened {
    $net setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_repair_${mode}_electrical_after.rpt
puts $summary [slack_line "after slew and setup repair"]
set design_cells {}
foreach inst [$block getInsts] {
    dict set design_cells [$inst getName] 1
}
# Hold buffers go in front of existing flops too (the scan inputs behind a new flop), which a held
# cell would refuse, so only the nets stay held for the hold repair.
foreach inst $flagged_cells {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5

# The repair gives up on some endpoints (RSZ-0064). Each one left gets a delay cell of its own at its
# pin, the smallest that brings it to the margin while its setup keeps 40 ps.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc pin_slack {pin delay} {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

# hold margin of an endpoint: more on the data pins of new flops
proc pin_margin {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $::new_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        return [expr {$::hold_margin_ps + $::new_flop_margin_ps}]
    }
    return $::hold_margin_ps
}

set mended 0
for {set round 0} {$round < 4} {incr round} {
    # a slack query drops the paths found, so the pins are listed first
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin_ps + $new_flop_margin_ps}] \
                          -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        if {[get_property $path_end slack] < [pin_margin $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net isDoNotTouch]} {
            puts "eco repair $mode: [get_full_name $pin] is on a held net, left"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set name eco2_hold_${mode}_$mended
        insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] -net $net -load_pins [list $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
        set name [[[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]
        foreach cell [lrange $delay_cells 1 end] {
            if {[pin_slack $pin min] >= [pin_margin $pin]} {
                break
            }
            set inst [$block findInst $name]
            set previous [[$inst getMaster] getName]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
            if {[pin_slack $pin max] < $setup_floor_ps} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$previous] 0]
                break
            }
        }
        puts [format "eco repair %s: %s %s at %s, hold %.1f ps" $mode $name [[[$block findInst $name] getMaster] getName] \
                  [get_full_name $pin] [pin_slack $pin min]]
        incr mended
    }
}
puts "eco repair $mode: $mended delay cells at endpoints that the repair left"
set repaired [expr {[llength [$block getInsts]] - $before}]

# legalize what the edit and the repairs added, with every other cell locked
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lsearch -exact -sorted $held_cells [$inst getName]] >= 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the cells that the repairs added join the new cells
set stream [open $reports/eco_cells_$mode.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_cells $name] && [lsearch -exact -sorted $held_cells $name] < 0} {
        set label [expr {[dict exists $design_cells $name] ? "slew_and_setup_buffers_($mode)" : "hold_buffers_($mode)"}]
        puts $stream "$name [[$inst getMaster] getName] $label"
    }
}
close $stream
puts $summary "cells added by the repairs: $repaired"
puts $summary [slack_line after]
close $summary
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/eco_repair_${mode}_hold_after.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack > $reports/eco_repair_${mode}_setup_after.rpt
foreach net $flagged_nets {
    $net setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
