source [file join [file dirname [info script]] common.tcl]

# The masters that the ECO round chose go onto the unextracted database, flavour swaps only.
load_stage $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
set swaps 0
set list [open [file join $build_dir $::env(ECO_OUTPUT)_swaps.txt]]
while {[gets $list line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $name is not in the database"
    }
    set master [$inst getMaster]
    if {[$master getName] eq $master_name} {
        continue
    }
    set twin [$db findMaster $master_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco: $name cannot take $master_name in place of [$master getName]"
    }
    $inst swapMaster $twin
    incr swaps
}
close $list
puts "eco: $swaps masters swapped"
write_stage $::env(ECO_OUTPUT)
