source [file join [file dirname [info script]] .. .. flow common.tcl]

# release 1.1 and sign-off's extraction of it, one read for each corner
load_stage $::env(ECO_START) {ss tt ff}
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set ::clock_tree_built 1
read_sdc $shift_sdc
read_sdc [file join $flow_root constraints shift_clock_gates.sdc]
foreach corner {ss tt ff} {
    read_spef -corner $corner [string map [list CORNER [string toupper $corner]] $::env(ECO_SPEF)]
}
suppress_message STA 1010

# The scan links in and out of the registers behind the clock gates, and scan_enable into the gates,
# were repaired only on the flow's own extraction. A delay cell at each scan flop's SI pin or clock
# gate's SE pin short of the target brings it up at every corner. The new wires are not in the
# extraction read here, so the target keeps 5 ps in hand. Both pins matter only in test, where
# scan_enable is 1, so the functional paths keep their timing.
set hold_target_ps 5.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc pin_hold {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

proc short_ends {} {
    return [find_timing_paths -path_delay min -slack_max $::hold_target_ps -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
}

proc hold_summary {label} {
    set line $label
    foreach corner {ss tt ff} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        append line [format ", %s %.1f ps" $corner [get_property $path slack]]
    }
    set short [llength [short_ends]]
    append line ", $short endpoints under $::hold_target_ps ps"
    puts "eco: $line"
    return $line
}

set summary [open $reports/eco_shift_hold.txt w]
puts $summary [hold_summary "before, worst shift hold"]
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/eco_before_shift_hold.rpt

remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.35
global_route -start_incremental

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

proc test_pin {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    return [expr {($name eq "SI" && [string match SDF* $cell]) || ($name eq "SE" && [string match ICG* $cell])}]
}

# Other endpoints are left to the report, since a cell there would also delay a functional path.
set added {}
set others {}
for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach path_end [short_ends] {
        set pin [get_property $path_end endpoint]
        if {![test_pin $pin]} {
            dict set others [get_full_name $pin] [get_property $path_end slack]
            continue
        }
        lappend ends $pin
    }
    if {![llength $ends]} {
        break
    }
    foreach pin $ends {
        set pin_name [get_full_name $pin]
        set net [get_nets -of_objects $pin]
        set index [llength $added]
        insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] -net $net \
            -load_pins [list $pin] -location [pin_location $pin] -buffer_name shift_hold_$index \
            -net_name shift_hold_net_$index
        # the tool may number the names that it is given, so the cell is found by its load
        set name [[[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]
        if {![string match shift_hold* $name]} {
            error "eco: $pin_name is driven by $name after the insertion"
        }
        lappend added $name
        set input [get_pins $name/A]
        foreach cell [lrange $delay_cells 1 end] {
            if {[pin_hold $input] >= $hold_target_ps} {
                break
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        }
        puts [format "eco: %s %s for %s, hold %.1f ps" $name [get_property [get_cells $name] ref_name] $pin_name \
                  [pin_hold $input]]
    }
    puts "eco: round $round, [llength $added] delay cells"
}

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net whose pins the edits changed is routed again; the others keep their wires.
set rerouted {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# estimates for the new nets only
puts $summary [hold_summary "after, worst shift hold"]
foreach name $added {
    set inst [get_cells $name]
    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    puts $summary [format "%s %s at (%.2f, %.2f) um for %s, hold %.1f ps" $name [get_property $inst ref_name] \
                       {*}[lmap value [[$block findInst $name] getLocation] {microns $value}] [get_full_name $load] \
                       [pin_hold [get_pins $name/A]]]
}
dict for {pin slack} $others {
    puts $summary [format "left: %s, hold %.1f ps, not a test pin" $pin $slack]
}
puts $summary "rerouted nets: [join [dict keys $rerouted] { }]"
close $summary
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/eco_after_shift_hold.rpt

check_placement -verbose
write_stage 1_hold
