source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage $build_dir/4_1_global.odb {ss ff}
set block [ord::get_db_block]
read_sdc $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# scan chains follow the placement
stitch_scan_chains [file join $build_dir reports scan_chains.txt]

# port buffers
# buffer_ports leaves out inputs held by case analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_mode scan_enable} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}
# scan_clk feeds the three root muxes straight from its port; it gets one SLVT buffer like the tree's.
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [[[$block findBTerm scan_clk] getNet] getName]] \
    -buffer_name scan_clk_input -net_name scan_clk_buffered

# tie cells
# Synthesis leaves one tie cell of each value for the whole block, and its net then breaks the slew
# limit at the slow corner; each tied pin gets a tie cell of its own beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# electrical repair and legalization
# Case analysis holds scan_enable constant, which hides its net from repair, so it is freed here to
# get a buffer tree across all the scan flops and clock gates.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_place

estimate_parasitics -placement
report_stage 4_place
