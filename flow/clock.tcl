proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc clock_pin_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The root mux of one domain; its output net feeds the tree.
proc root_mux {domain} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_${domain}_clock_mux*" [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
            return $inst
        }
    }
    error "clock: no root mux for $domain"
}

proc root_net {domain} {
    return [[[root_mux $domain] findITerm Y] getNet]
}

proc detach_macro_clock_pins {} {
    set detached {}
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins detached"
    return $detached
}

proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Each macro clock pin gets a buffer of its own beside the macro, fed from a tree net near it, so the
# lead is set per macro and no leaf net gains a long wire. The feed is chosen by the driver's arrival,
# then moved up or down the tree by the lead still missing after each estimate.
# Only nets of the domain's own register tree qualify: not another domain's, and none behind a clock gate.
proc tree_net_candidates {domain} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match "*${domain}_root_clk_regs*" [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUFx12f* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend candidates [list $net $driver [get_property [get_pins [iterm_name $driver]] arrival_max_rise]]
    }
    return $candidates
}

proc nearest_feed {candidates pin_x pin_y wanted} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net driver arrival
        lassign [[$driver getInst] getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > 50.0} {
            continue
        }
        # about 0.25 ps per um of wire at the slow corner
        set cost [expr {abs($arrival + 0.25 * $distance - $wanted) + 0.01 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "clock: no tree net within 50 um of ($pin_x, $pin_y)"
    }
    return $best
}

proc attach_macro_clock_pins {detached lead_ps} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set buffer_delay_ps 18.0
    set register_mean [mean_arrival [register_clock_pins core_clk]]
    set target [expr {$register_mean - $lead_ps}]
    puts [format "clock: core_clk register mean %.1f ps, macro target %.1f ps" $register_mean $target]
    set candidates [tree_net_candidates core]

    set buffers {}
    set index 0
    foreach entry $detached {
        lassign $entry iterm old_net_name
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [nearest_feed $candidates $pin_x $pin_y [expr {$target - $buffer_delay_ps}]] net driver arrival
        set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
        set output [odb::dbNet_create $block "macro_clock_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation [expr {int($pin_x) - [[$buffer getMaster] getWidth]}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        lappend buffers [list $buffer $iterm $pin_x $pin_y $arrival]
        incr index
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # each round moves a buffer whose lead is off by more than 4 ps to a feed not yet tried; the feed
    # that came closest is kept
    set tried {}
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        set updated {}
        foreach entry $buffers {
            lassign $entry buffer iterm pin_x pin_y feed_arrival
            set input [$buffer findITerm A]
            set missing [expr {[clock_pin_arrival [iterm_name $iterm]] - $target}]
            dict lappend tried $buffer [list [expr {abs($missing)}] [$input getNet] $feed_arrival]
            if {abs($missing) > 4.0 && $round < 3} {
                set fresh {}
                foreach candidate $candidates {
                    if {[lsearch -exact -index 1 [dict get $tried $buffer] [lindex $candidate 0]] < 0} {
                        lappend fresh $candidate
                    }
                }
                lassign [nearest_feed $fresh $pin_x $pin_y [expr {$feed_arrival - $missing}]] net driver feed_arrival
                $input disconnect
                $input connect $net
                incr moved
            }
            lappend updated [list $buffer $iterm $pin_x $pin_y $feed_arrival]
        }
        set buffers $updated
        if {!$moved} {
            break
        }
        estimate_parasitics -placement
    }
    foreach entry $buffers {
        set buffer [lindex $entry 0]
        set input [$buffer findITerm A]
        set best [lindex [lsort -real -index 0 [dict get $tried $buffer]] 0]
        if {[lindex $best 1] ne [$input getNet]} {
            $input disconnect
            $input connect [lindex $best 1]
        }
    }
    estimate_parasitics -placement

    # The feeds step by about one tree level, so a pin still early by more than half a buffer's delay gets
    # a second buffer in series beside the macro.
    set trimmed 0
    foreach entry $buffers {
        lassign $entry buffer iterm pin_x pin_y
        set early [expr {$target - [clock_pin_arrival [iterm_name $iterm]]}]
        if {$early > 0.5 * $buffer_delay_ps} {
            set net_name [[[$buffer findITerm Y] getNet] getName]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets $net_name] \
                -buffer_name "[$buffer getName]_trim" -net_name "${net_name}_trim" \
                -location [list [microns $pin_x] [microns $pin_y]]
            incr trimmed
        }
    }
    if {$trimmed} {
        detailed_placement
        estimate_parasitics -placement
    }
    puts "clock: $trimmed macro clock pins trimmed by a second buffer"

    foreach entry $buffers {
        set pin [iterm_name [lindex $entry 1]]
        puts [format "clock: %s arrives %.1f ps, lead %.1f ps" $pin [clock_pin_arrival $pin] \
            [expr {$register_mean - [clock_pin_arrival $pin]}]]
    }
}

# Delay the root of one domain with a chain of buffers until its mean register arrival is within half a
# buffer of the other's. The second buffer gives the step of the chain, after which the rest go in
# together and the last ones one at a time.
proc add_root_delay {domain index} {
    set mux [[root_mux $domain] getLocation]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [[root_net $domain] getName]] \
        -buffer_name ${domain}_root_delay_$index -net_name ${domain}_root_delay_net_$index \
        -location [list [microns [lindex $mux 0]] [microns [lindex $mux 1]]]
}

proc match_root_delay {domain reference} {
    set late [mean_arrival [register_clock_pins ${reference}_clk]]
    set pins [register_clock_pins ${domain}_clk]
    set early [mean_arrival $pins]
    puts [format "clock: %s_clk mean %.1f ps, %s_clk mean %.1f ps" $domain $early $reference $late]
    set step_ps 10.0
    set added 0
    while {$late - $early > 0.5 * $step_ps && $added < 40} {
        set batch 1
        if {$added >= 2} {
            set batch [expr {max(1, int(($late - $early) / $step_ps))}]
        }
        for {set count 0} {$count < $batch} {incr count} {
            add_root_delay $domain $added
            incr added
        }
        estimate_parasitics -placement
        set now [mean_arrival $pins]
        set step_ps [expr {($now - $early) / $batch}]
        set early $now
        puts [format "clock: %d buffers, %s_clk mean %.1f ps" $added $domain $early]
    }
    puts "clock: $added delay buffers at the $domain root"
}

proc report_clock_sinks {file_name} {
    set channel [open $file_name w]
    foreach clock_name {core_clk eq_clk apb_clk} {
        set pins [register_clock_pins $clock_name]
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        puts $channel [format "%s registers %d min %.1f max %.1f mean %.1f ps" $clock_name [llength $pins] \
            [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $pins]]
    }
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                puts $channel [format "macro %s %.1f ps" [iterm_name $iterm] [clock_pin_arrival [iterm_name $iterm]]]
            }
        }
    }
    close $channel
    puts [exec cat $file_name]
}
