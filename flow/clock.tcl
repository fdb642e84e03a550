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
# A leaf net is no feed: it puts a whole tree stage and its registers' load ahead of the macro's buffer.
# Fed from clknet_leaf_225, the fourth pass's u_sync_ram4 clock pin arrived 49 ps after the registers'
# mean at the tree stage and 9 ps after the latest register at sign-off (core_clk skew 86.6 ps at SS).
proc tree_net_candidates {domain} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match "*${domain}_root_clk_regs*" [$net getName]]
            || [string match "clknet_leaf_*" [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUFx12f* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set feeds_leaves 0
        foreach iterm [$net getITerms] {
            if {[string match "clkbuf_leaf_*" [[$iterm getInst] getName]]} {
                set feeds_leaves 1
                break
            }
        }
        lappend candidates [list $net $driver [get_property [get_pins [iterm_name $driver]] arrival_max_rise] \
            $feeds_leaves]
    }
    return $candidates
}

# The feed is sought within 50 um of the pin. Where no tree net above the leaves lies that near (the
# fourth pass's u_sync_ram4 pin had its nearest one at 57 um), it is sought within 80 um among the nets
# that drive leaf buffers, the level that feeds the neighbouring pins. A long stub on a net nearer the root
# delays a whole branch of registers: tried with every level admitted at 80 um, bank 4's buffer ended on a
# level-1 net, 28 ps before the earliest register, and core_clk's register mean moved 3.8 ps later.
proc nearest_feed {candidates pin_x pin_y wanted} {
    foreach reach {50.0 80.0} {
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate net driver arrival feeds_leaves
            lassign [[$driver getInst] getLocation] x y
            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance > $reach || ($reach > 50.0 && !$feeds_leaves)} {
                continue
            }
            # about 0.25 ps per um of wire at the slow corner
            set cost [expr {abs($arrival + 0.25 * $distance - $wanted) + 0.01 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "clock: no tree net within 50 um, nor a net driving leaves within 80 um, of ($pin_x, $pin_y)"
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
        set slews {}
        foreach pin $pins {
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
        lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin_name
        puts $channel [format "%s worst clock pin slew %.1f ps at %s" $clock_name $slew $pin_name]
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

proc place_beside_port {inst port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set core [core_box]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock: %s placed at (%.1f, %.1f) beside %s" [$inst getName] [microns $x] [microns $y] $port]
}

# Buffers at even steps on the line from a net's driver to one of its load pins.
proc feed_chain {inst pin_name spacing_um prefix} {
    set load [$inst findITerm $pin_name]
    set driver [net_driver [$load getNet]]
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [$inst getLocation] to_x to_y
    set length [microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    set count [expr {int(ceil($length / $spacing_um)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set x [microns [expr {$from_x + $fraction * ($to_x - $from_x)}]]
        set y [microns [expr {$from_y + $fraction * ($to_y - $from_y)}]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins [iterm_name $load]] \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    }
    puts [format "clock: %d buffers over %.0f um to %s" $count $length [iterm_name $load]]
}

# Register clock pins behind a domain's root mux, through the tree's buffers and clock gates.
proc domain_register_pins {domain} {
    set pins {}
    set nets [list [root_net $domain]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set gate [string match ICG* [[$inst getMaster] getName]]
            set passed 0
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ($gate || [$next getSigType] eq "CLOCK")} {
                    lappend nets $next
                    set passed 1
                }
            }
            if {!$passed && [[$inst getMaster] isSequential]} {
                lappend pins [get_pins [iterm_name $iterm]]
            }
        }
    }
    return $pins
}

# Mean scan_clk arrival of some register clock pins at one corner, from the latencies that the port
# budgets count from.
proc mean_scan_arrival {pins corner} {
    set latencies [dict get [::clock_arrival::latencies] scan_clk]
    set total 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $latencies $pin $corner]} {
            set total [expr {$total + [dict get $latencies $pin $corner]}]
            incr count
        }
    }
    return [expr {1e12 * $total / $count}]
}

# In shift, scan_clk reaches the three trees through their muxes, and the trees' insertions differ by
# up to 170 ps at SS because apb_clk's tree is small and asynchronous in func. Buffers before a mux's
# scan_clk input bring each tree's mean register arrival at FF, where hold binds, to the latest one's,
# so the paths between domains on one test clock see no more skew than a domain's own.
proc match_scan_feeds {prefix {estimate {estimate_parasitics -placement}}} {
    set means {}
    foreach domain {core eq apb} {
        set pins($domain) [domain_register_pins $domain]
        dict set means $domain [mean_scan_arrival $pins($domain) ff]
        puts [format "clock: %s tree in shift, %d registers, mean %.1f ps at FF" $domain [llength $pins($domain)] \
            [dict get $means $domain]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach domain {core eq apb} {
        set mux [root_mux $domain]
        set early [dict get $means $domain]
        set step_ps 10.0
        set added 0
        while {$latest - $early > 0.5 * $step_ps && $added < 40} {
            set batch 1
            if {$added >= 2} {
                set batch [expr {max(1, int(($latest - $early) / $step_ps))}]
            }
            lassign [$mux getLocation] x y
            for {set count 0} {$count < $batch} {incr count} {
                insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins [iterm_name [$mux findITerm B1]]] \
                    -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_${domain}_$added \
                    -net_name ${prefix}_${domain}_net_$added
                incr added
            }
            eval $estimate
            set now [mean_scan_arrival $pins($domain) ff]
            set step_ps [expr {max(1.0, ($now - $early) / $batch)}]
            set early $now
        }
        puts [format "clock: %d delay buffers on %s's scan_clk feed, mean %.1f ps against %.1f ps at FF" $added \
            $domain $early $latest]
    }
}
