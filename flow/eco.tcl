source [file join [file dirname [info script]] common.tcl]

# Repair what routing left, on extracted parasitics, one mode a session. The input and output stages
# come from the make rule, so that func and then shift each get a round.
set mode $::env(ECO_MODE)
load_stage $build_dir/$::env(ECO_INPUT).odb {ss tt ff}
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set ::clock_tree_built 1
read_mode_sdc $mode
set_routing_layers -signal M2-M7 -clock M5-M7

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir $::env(ECO_OUTPUT).spef]
write_spef $spef
read_spef $spef
report_checks -path_delay min -scenes ff -group_path_count 3 -sort_by_slack > $reports/$::env(ECO_OUTPUT)_before_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -sort_by_slack > $reports/$::env(ECO_OUTPUT)_before_setup.rpt

# A round with nothing to mend leaves the database as it is.
set worst_hold [sta::worst_slack_cmd min]
set worst_setup [expr {$mode eq "func" ? [sta::worst_slack_cmd max] : 0.0}]
puts [format "eco: %s worst setup %.1f ps, worst hold %.1f ps" $mode [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold]]
if {$worst_hold >= 0.0 && $worst_setup >= 0.0} {
    write_stage $::env(ECO_OUTPUT)
    exit
}

# edits
# Each cell's place and master, and each net's pins, are noted before the repair, so that every net whose
# wires no longer fit (a new, moved or resized cell on it, or a pin gained or lost) is found after.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 2 -repair_tns 100
}
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect

# Wires of every such net are removed, so the router connects them afresh.
set touched {}
dict for {name state} [cell_states $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt

# reroute
detailed_route -droute_end_iter 64 \
    -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
write_stage $::env(ECO_OUTPUT)
