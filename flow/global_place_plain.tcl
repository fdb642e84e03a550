# Global placement without timing drive, for CI (FLOW_GPL_TIMING_DRIVEN=0 in flow/Makefile.inc): CI's
# checks read the constraints, macros, supplies and taps, not the placement's timing, and this takes
# a fraction of the time. It runs the flow's own stage with -timing_driven taken out of the call.
rename global_placement global_placement_timed
proc global_placement {args} {
    global_placement_timed {*}[lsearch -all -inline -not -exact $args -timing_driven]
}
source [file join [file dirname [info script]] global_place.tcl]
