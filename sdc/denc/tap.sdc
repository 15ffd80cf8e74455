source sdc/denc/flow.sdc

# TAP MODE
# The TAP is read in operation. No instruction is held, so every data
# register is timed as selected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
