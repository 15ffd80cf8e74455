source sdc/denc/flow.sdc

# AT-SPEED CAPTURE
# Test mode is on and every scan flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
