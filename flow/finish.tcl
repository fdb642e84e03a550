source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/$::env(ROUTED_STAGE).odb {ss ff}
set block [ord::get_db_block]
set results [file join $build_dir results]
file mkdir $results

# fill
# Each Vt flavour's cells need fill of the same flavour beside them.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $func_sdc
# one read for each corner: read once, the extraction does not reach the fast corner (flow/eco.tcl)
foreach corner {ss ff} {
    read_spef -corner $corner $results/final.spef
}
report_stage final
