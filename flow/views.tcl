source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

# One corner a session: with several loaded, every view got the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set results [file join $build_dir results]
set views [file join $build_dir views]
set parts [file join $build_dir view_parts]
file mkdir $views $parts
load_stage $results/final.odb $corner

set input [open [file join $flow_root constraints $mode.sdc]]
set block_lines [split [string trimright [read $input]] "\n"]
close $input
set gate_lines {}
if {$mode eq "shift"} {
    set input [open [file join $flow_root constraints shift_clock_gates.sdc]]
    set gate_lines [split [string trimright [read $input]] "\n"]
    close $input
}

# constraints for the model
# The top level times its own drivers and loads, so set_driving_cell, which write_timing_model counts
# into every input arc and the clock insertion, and set_load on inputs, which it added to the pins'
# capacitance when the constraints came after the parasitics, are left out. Budgets start from the clock at the pin, since only a pin can be named
# once the block is a cell; they are moved to the mean register arrival below.
set offsets {}
set model_lines {}
foreach line $block_lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set offsets $name $clock
        lappend model_lines "set $name {-clock $clock}"
    } elseif {![regexp {^set_driving_cell |^set_load .*\[all_inputs\]} $line]} {
        lappend model_lines $line
    }
}
set model_sdc [file join $parts ${mode}_model.sdc]
set output [open $model_sdc w]
puts $output [join $model_lines "\n"]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc

# In shift, scan_enable is freed as in the flow's own view of the mode, so that registers behind clock
# gates are clocked and the model gets their scan arcs and an arc for scan_enable itself.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_enable]
}
read_spef $views/lammergeier_sfe.spef

write_timing_model -library_name lammergeier_sfe_$corner -cell_name lammergeier_sfe \
    $parts/lammergeier_sfe_${corner}_$mode.lib

# chip-level constraints
# Each budget is restated against the clock at the pin, with this corner's mean register arrival added
# to input delays and taken from output delays. The model carries the block's OCV derates, so those are
# left out with the drivers.
dict for {name clock} $offsets {
    dict set offsets $name [list $clock [mean_clock_arrival $clock]]
}
set sources [expr {$mode eq "shift" ? "constraints/shift.sdc and constraints/shift_clock_gates.sdc" : "constraints/$mode.sdc"}]
set chip_lines [list "# written by flow/views.tcl from $sources for the routed layout at [string toupper $corner]" \
    "# Budgets count from the clock at the pin. The Liberty model of this corner contains the block's OCV" \
    "# derates, and the top level times its own drivers, so neither is set here." ""]
# The clock gates' lines come last, as in sign-off, and their budget on scan_enable stays out of the
# port timing below, which frees scan_enable itself.
set delay_lines {}
set skipping 0
set block_count [llength $block_lines]
set index 0
foreach line [concat $block_lines $gate_lines] {
    incr index
    if {$skipping} {
        set skipping [expr {$line ne "\}"}]
    } elseif {[string match {if \{\[info exists ::clock_tree_built\]*} $line]} {
        lappend chip_lines "set_propagated_clock \[all_clocks\]"
        set skipping 1
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        lassign [dict get $offsets $name] clock mean
        lappend chip_lines [format "# %s mean register arrival %.1f ps" $clock $mean]
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) ((?:-max |-min )?)(\S+) (.+)$} $line \
                  -> command name side value objects]} {
        lassign [dict get $offsets $name] clock mean
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set restated [format "%s -clock %s %s%.1f %s" $command $clock $side [expr {$value + $sign * $mean}] $objects]
        lappend chip_lines $restated
        if {$index <= $block_count} {
            lappend delay_lines $restated
        }
    } elseif {[regexp {at_mean_arrival|\{\*\}\$} $line]} {
        error "views: cannot restate this line of $mode.sdc: $line"
    } elseif {[regexp {^set_driving_cell |^set_timing_derate |^source /opt/signoff/} $line]} {
        lappend chip_lines DROPPED
    } else {
        lappend chip_lines $line
    }
}

# A comment that introduced only dropped lines goes with them.
set groups {}
set comments {}
set body {}
foreach line [concat $chip_lines [list "#"]] {
    if {[string match "#*" $line] && [llength $body]} {
        lappend groups [list $comments $body]
        set comments {}
        set body {}
    }
    if {[string match "#*" $line]} {
        lappend comments $line
    } else {
        lappend body $line
    }
}
set output [open $views/lammergeier_sfe_${mode}_$corner.sdc w]
foreach group $groups {
    lassign $group comments body
    set lines [lsearch -all -inline -exact -not $body DROPPED]
    if {"DROPPED" ni $body || [llength [lsearch -all -inline -not $lines ""]]} {
        puts $output [join [concat $comments $lines] "\n"]
    }
}
close $output

# port timing of the layout under the chip-level budgets, with the block's own derates
foreach line $delay_lines {
    uplevel #0 $line
}
if {$mode eq "shift"} {
    free_scan_enable $views/lammergeier_sfe_${mode}_$corner.sdc
}
write_rows $parts/layout_${mode}_$corner.tsv [concat [port_timing_rows] [crossing_rows] [clock_insertion_rows]]
