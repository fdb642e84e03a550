# clock gates in shift
# Scan insertion puts the SE pin of every clock gate on scan_enable, and OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, so the registers behind the gates would be unclocked and their
# scan links untimed. The case analysis therefore moves from the port to the SE pins of the scan flops,
# and the gates' SE pins see scan_enable under the scan ports' budget. Read after shift.sdc.
unset_case_analysis [get_ports scan_enable]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_input_delay {*}$test_outside -max 4000 [get_ports scan_enable]
set_input_delay {*}$test_outside -min 0 [get_ports scan_enable]
