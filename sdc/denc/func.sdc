source sdc/denc/flow.sdc

# FUNCTIONAL MODE
# Scan and test mode are off in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
