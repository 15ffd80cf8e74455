set shift_period 5000
source sdc/denc_slice/flow.sdc

# SCAN SHIFT
# scan_en stays free, because a clock gate whose SE is held at 1 passes no
# edge in OpenSTA and the chains behind it would go untimed.
set_case_analysis 1 [get_ports test_mode]
