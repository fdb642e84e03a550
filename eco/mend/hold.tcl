source [file join [file dirname [info script]] .. .. flow common.tcl]

# release 1.1 and sign-off's extraction of it, one read for each corner
load_stage $::env(ECO_START) {ss tt ff}
set reports [file join $build_dir reports]
set ::clock_tree_built 1
read_sdc $shift_sdc
foreach corner {ss tt ff} {
    read_spef -corner $corner [string map [list CORNER [string toupper $corner]] $::env(ECO_SPEF)]
}
suppress_message STA 1010

# the links that shift.sdc alone leaves without a hold check
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set gated_links {}
foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e20} {
        lappend gated_links $pin
    }
}
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
read_sdc [file join $flow_root constraints shift_clock_gates.sdc]

# The scan links in and out of the registers behind the clock gates, and scan_enable into the gates,
# were repaired only on the flow's own extraction. The layout needs a repair round if any of them is
# short of the 5 ps that the flow's shift hold rounds kept, at any corner.
set hold_target_ps 5.0

proc worst_hold {corner pins} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco: no hold path at $corner into [llength $pins] pins"
    }
    return [get_property $path slack]
}

set summary [open $reports/eco_shift_hold.txt w]
foreach {label pins} [list "links behind the gates" $gated_links "clock-gate enables" $gate_enables] {
    set line [format "%s, %d pins:" $label [llength $pins]]
    foreach corner {ss tt ff} {
        append line [format " %s %.1f ps" $corner [worst_hold $corner $pins]]
    }
    puts "eco: $line"
    puts $summary $line
}

set short {}
foreach path_end [find_timing_paths -path_delay min -to [concat $gated_links $gate_enables] -slack_max $hold_target_ps \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend short [format "%.1f ps %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
puts $summary "short of $hold_target_ps ps: [llength $short]"
foreach line $short {
    puts $summary "  $line"
}
close $summary
report_checks -path_delay min -to $gated_links -group_path_count 5 -format full_clock_expanded > $reports/eco_gated_links.rpt
report_checks -path_delay min -to $gate_enables -group_path_count 5 -format full_clock_expanded > $reports/eco_gate_enables.rpt

if {[llength $short]} {
    error "eco: [llength $short] links short of $hold_target_ps ps, so the layout needs a repair round"
}
puts "eco: every link keeps $hold_target_ps ps at every corner, so release 1.1's layout stands"
