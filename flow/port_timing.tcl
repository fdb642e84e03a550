# Worst setup and hold slack of every signal port, one row for each transition at the port and each
# clock: the capturing clock of an input, the launching clock of an output. A model's check and delay
# arcs are kept for exactly these pairs, so the rows of the layout and of a model line up.
proc port_timing_rows {} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks || $name in {VDD VSS}} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        foreach transition {rise fall} {
            foreach check {setup hold} delay {max min} {
                set option [expr {$input ? "-${transition}_from" : "-${transition}_to"}]
                set worst {}
                foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 \
                                 -endpoint_path_count 1] {
                    # A bound that ends at a pin without a clock counts against the input's own clock,
                    # unless the pin leads nowhere, as the unread inputs of a model do.
                    set target [expr {$input ? [$end target_clk] : "NULL"}]
                    if {$input && $target in {NULL ""}} {
                        set edges [[$end vertex] out_edge_iterator]
                        set leads [$edges has_next]
                        $edges finish
                        if {!$leads} {
                            continue
                        }
                    }
                    if {$target ni {NULL ""}} {
                        set clock [get_name $target]
                    } elseif {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$end path] tag] -> clock]} {
                        error "port timing: no clock for $name in [[$end path] tag]"
                    }
                    set slack [sta::time_sta_ui [$end slack]]
                    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                        dict set worst $clock $slack
                    }
                }
                dict for {clock slack} $worst {
                    lappend rows [list port $name [expr {$input ? "in" : "out"}] $check $transition $clock \
                        [format "%.2f" $slack]]
                }
            }
        }
    }
    return $rows
}

# Worst slack of the paths between core_clk and eq_clk, in each direction. Skew between the two clocks
# at the pins moves setup and hold of these paths in opposite directions.
proc crossing_rows {} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {"core_clk" ni $clocks || "eq_clk" ni $clocks} {
        return {}
    }
    set rows {}
    foreach {from to} {core_clk eq_clk eq_clk core_clk} {
        foreach check {setup hold} delay {max min} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                error "port timing: no $check path from $from to $to"
            }
            lappend rows [list crossing $from $to $check [format "%.2f" [sta::time_sta_ui [[lindex $ends 0] slack]]]]
        }
    }
    return $rows
}

# Clock insertion to the register and macro clock pins, rising edge to rising edge, without OCV
# derates, as the top level's tree builder balances it. A model gives it as its clock pins' internal
# latency.
proc clock_insertion_rows {} {
    unset_timing_derate
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 2
    set report [sta::redirect_string_end]
    set rows {}
    set clock ""
    set edges ""
    foreach line [split $report "\n"] {
        regexp {^Clock (\S+)} $line -> clock
        regexp {^(rise|fall) -> (rise|fall)} $line edges
        if {$edges eq "rise -> rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            lappend rows [list clock $clock $early $late]
        }
    }
    return $rows
}

# In shift, scan_enable is freed as in the flow's own view of the mode, the flops' SE pins too, so that
# the registers behind clock gates are clocked, with the scan ports' budget from the chip-level
# constraints.
proc free_scan_enable {chip_sdc} {
    set input [open $chip_sdc]
    set found [regexp {# scan_clk mean register arrival ([0-9.]+) ps} [read $input] -> mean]
    close $input
    if {!$found} {
        error "port timing: no scan_clk arrival in $chip_sdc"
    }
    set enable [get_ports scan_enable]
    unset_case_analysis $enable
    unset_case_analysis [get_pins -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
                             -filter "lib_pin_name == SE"]
    set_input_delay -clock scan_clk -max [expr {4000 + $mean}] $enable
    set_input_delay -clock scan_clk -min $mean $enable
}

proc write_rows {file_name rows} {
    set channel [open $file_name w]
    foreach row $rows {
        puts $channel [join $row "\t"]
    }
    close $channel
}
