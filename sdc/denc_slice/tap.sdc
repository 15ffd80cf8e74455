source sdc/denc_slice/flow.sdc

# TAP MODE
# The slice has no TAP. It runs as in operation while the top's TAP is used.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
