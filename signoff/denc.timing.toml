[timing]
max_delay_ns = 0.8888

[[mode]]
name = "func"
sdc = ["sdc/denc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/denc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/denc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/denc/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["sdc/denc/tap.sdc"]

# PORT BUDGETS
# Scan shift keeps the at-speed budgets of the link and emulator ports.
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["readout_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdo"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# CROSSINGS
# Each entry names the registers and slice pins that launch the crossing.
# The units' nets between them, which the entries named before, are
# buffered by repair and renamed in the layout's netlist (run 15).
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_tap.link_select"]
reason = "TAP registers that hold a level for many clk cycles, each into its own denc_sync in clk (u_start_sync, u_hold_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.bist_done", "u_mirror_bist.done", "u_test_bridge.copy_kept"]
reason = "engine done levels and the link copy's kept flag, each into its own denc_sync in tck (u_done_sync, u_ready_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.bist_fail", "u_slice*.bist_fail_lane", "u_slice*.bist_fail_address", "u_mirror_bist.fail", "u_mirror_bist.fail_memory", "u_mirror_bist.fail_address"]
reason = "an engine holds its result from before done rises until done falls, and rst_n or start falling clears both on one clk edge; tck copies the result on the edge that first sees the synchronized done and loads the copy into MBIST_STATUS only if done is still seen three edges later, so done was sampled high a tck period before and after the copy, far shorter than a reset and a new run"

[[crossing]]
scheme = "qualified"
from = ["u_test_bridge.counters_copy"]
reason = "the copy moves only while the synchronized hold is low, which spans every instruction scan, so no Capture-DR finds it moving; rst_n leaves it alone, and the ready bit that returns through u_ready_sync is set only once the hold has stopped the copy and cleared by rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "denc_reset_sync asserts the reset at once and releases it on the second clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses denc_reset_sync so that the tester drives the reset of every flop, and the tester changes rst_n only between capture pulses"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 asynchronous TAP reset, released while tms is high, so that the controller stays in Test-Logic-Reset until the tester moves it"
