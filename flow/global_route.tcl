source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

load_stage $build_dir/5_cts.odb {ss tt ff}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc

# lockup latches beside the flop that they feed
# The stitch leaves each lockup latch beside the old domain's last flop, so the wire to the new
# domain's first flop hangs off the latch's output, in the half cycle that the latch gives: a core_clk
# to eq_clk lockup missed setup by 22 ps behind three wire buffers. Those buffers come out, the latch
# moves next to its load, so that the long wire feeds its input with a whole cycle to spare, and it
# takes its clock from the nearest leaf of its own tree. Where that tree has no leaf near the new flop,
# the long wire would move onto the latch's clock pin instead: chain 0's apb_clk to core_clk latch,
# moved so, hung 115 um from the nearest apb_clk leaf and read 91 ps of clock slew at TT against 60.
# Such a latch stays where the stitch put it, beside its own tree's flops.
set lockup_leaf_reach_um 20.0
set lockup_leaf_reach [expr {$lockup_leaf_reach_um * [$block getDbUnitsPerMicron]}]
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set buffers {}
    set net [[$latch findITerm Q] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "lockup [$latch getName] drives [llength $loads] pins on [$net getName]"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    lassign [$inst getLocation] x y

    set clock_pin [$latch findITerm CLK]
    set leaf_driver [[net_driver [$clock_pin getNet]] getInst]
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf_driver getName] -> tree]} {
        error "lockup [$latch getName] is clocked from [$leaf_driver getName], not a leaf"
    }
    set nearest $leaf_driver
    set best 1e18
    foreach leaf [$block getInsts] {
        if {![string match "clkbuf_leaf_*_$tree" [$leaf getName]]} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$best > $lockup_leaf_reach} {
        puts [format "lockup: %s stays, the nearest leaf of its tree is %.1f um from %s" [$latch getName] \
                  [expr {$best / double([$block getDbUnitsPerMicron])}] [$inst getName]]
        continue
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    puts [format "lockup: %s beside %s, %d buffers out, clock from %s" [$latch getName] [$inst getName] \
              [llength $buffers] [$nearest getName]]
}
detailed_placement

set_routing_layers -signal M2-M7 -clock M5-M7
# The stock 25% derating left 131 gcells one track over along the sync banks' south edge, at 22% of the
# routing resources in use, so the derating is 15%.
set_global_routing_layer_adjustment M2-M7 0.15
# M2 carried a third of the route and over a third of the detailed router's first-iteration markers
# (end-of-line keep-out and shorts beside the cell pins), while M5 and M7 stayed under 10% in use; M2
# keeps 35% in reserve, which moved 13% of its demand to M4 and M6 with no overflow.
set_global_routing_layer_adjustment M2 0.35
set reports [file join $build_dir reports]

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# repair on routed parasitics
# Fanout bound: on the fifth pass the one slew miss after routing (0.323 ns at FF) was at the far loads
# of a sync bank read-data mux select, 89 loads packed in 9 x 13 um. The router chained them on M2
# and M3 through 255 vias, up to 2.4 kohm from the driver, where the global-route estimate had read
# 156 to 172 ps, so no slew margin would have caught it. On that layout's extraction at FF, the next
# worst net read 273 ps (2 loads on a long wire), the next worst net above 64 loads 243 ps, and none of
# 17 to 64 loads more than 258 ps. The bound splits the 21 signal nets that had over 64 loads here.
set_max_fanout 64 [current_design]
estimate_parasitics -global_routing
repair_design_with_scan_controls 20
# The repair gives each split a BUFx2 with 64 of the loads, spread over the whole cluster as before. On
# the sixth pass the loads of 19 of those 22 BUFx2 read over 304 ps after routing, up to 464 ps, though
# the estimate here had passed them. Each takes the size that drove net3699's 89 loads, a BUFx10, and
# the repair runs again for the drivers that now see its larger input.
set fanout_buffers 0
foreach inst [$block getInsts] {
    if {[string match fanout* [$inst getName]] && [string match BUFx2_* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx10_ASAP7_75t_L] 0]
        incr fanout_buffers
    }
}
puts "fanout bound: $fanout_buffers fanout buffers sized to BUFx10"
estimate_parasitics -global_routing
repair_design_with_scan_controls 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt

# Setup fell by about 25 ps from here to the routed extraction on the second and third passes, on
# paths whose nets came out at 1.5 to 2.5 times their estimated capacitance, so the margin is 20 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
# A 6 ps hold margin left one scan input 0.05 ps short at FF after extraction.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing; it stays to keep the stage whole.
repair_antennas
check_antennas -report_file $reports/6_1_antennas.rpt

check_placement -verbose
global_connect
write_stage 6_1_grt
write_guides $build_dir/6_1_grt.guide

estimate_parasitics -global_routing
report_stage 6_1_grt
