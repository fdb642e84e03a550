source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $build_dir/1_delay.odb {ss ff}
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set results [file join $build_dir results]
file mkdir $results
set_routing_layers -signal M2-M7 -clock M5-M7

# Pins on which an earlier run of the router stopped with DRT-1231 (eco/route.sh): their nets lose their
# wires and are routed again with the new ones. A pin that cannot be found stops the run.
if {[info exists ::env(ECO_RIPUP_PINS)] && [file exists $::env(ECO_RIPUP_PINS)]} {
    set stream [open $::env(ECO_RIPUP_PINS)]
    set listed [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin_name $listed {
        if {$pin_name eq ""} {
            continue
        }
        set cut [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
        set term_name [string range $pin_name [expr {$cut + 1}] end]
        set inst NULL
        foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                break
            }
        }
        if {$inst eq "NULL"} {
            error "eco route: no instance for the pin $pin_name"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco route: the pin $pin_name has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco route: [$net getName] is routed again, for the pin $pin_name"
    }
}

# Nets that kept their wires are left alone for the router's first passes, so only the nets whose
# wires the edit removed are routed here.
detailed_route -output_drc $reports/2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/2_antennas.rpt

# fill as in flow/finish.tcl
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# database and DEF ahead of extraction, which rewrites the router's wires
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner {ss ff} {
    read_spef -corner $corner $results/final.spef
}
report_stage final
