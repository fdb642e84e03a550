source [file join [file dirname [info script]] session.tcl]

set mode [setting TIMING_MODE func]
note "tt hold, $mode mode, $database"
read_corner_libraries tt
read_database
read_parasitics
if {$parasitics eq "spef"} {
    check_annotation
}

read_mode $mode

set worst [worst_slack -min]
if {$worst > 1e20} {
    error "no hold check found in $mode mode"
}
set violating [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set tns 0.0
foreach path $violating {
    set tns [expr {$tns + [get_property $path slack]}]
}
set problems {}
foreach path [lrange $violating 0 9] {
    lappend problems [format "%.1f ps %s (%s) to %s (%s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
}
result "tt hold $mode" $problems [format "worst %.1f ps, %d violating endpoints, total %.1f ps" $worst [llength $violating] $tns]

foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay min -to $clock -group_path_count 1]
    if {[llength $paths]} {
        note [format "  worst hold into %s: %.1f ps" [get_name $clock] [get_property [lindex $paths 0] slack]]
    }
}

# Every scan link must have a hold check, those into and out of the registers behind clock gates too.
if {$mode eq "shift"} {
    set links [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
    set untimed {}
    foreach pin $links {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack > 1e20} {
            lappend untimed [get_full_name $pin]
        }
    }
    result "tt hold shift scan links timed" $untimed "[llength $untimed] of [llength $links] SI pins without a hold check"
}

set detail [file join $report_dir tt_hold_${mode}_paths.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $detail
note "paths: $detail"

finish tt_hold_$mode
