{
  "top": "denc",
  "files": [
    "rtl/denc_pkg.sv",
    "rtl/common/denc_clock_gate.sv",
    "rtl/common/denc_reset_sync.sv",
    "rtl/common/denc_sram_1r1w_128x64.sv",
    "rtl/common/denc_sram_sp_256x64.sv",
    "rtl/common/denc_sync.sv",
    "rtl/slice/denc_slice.sv",
    "rtl/slice/denc_beat_control.sv",
    "rtl/slice/denc_compactor.sv",
    "rtl/slice/denc_group_fifo.sv",
    "rtl/slice/denc_lane.sv",
    "rtl/slice/denc_slice_bist.sv",
    "rtl/top/denc.sv",
    "rtl/top/denc_bank_queue.sv",
    "rtl/top/denc_capture.sv",
    "rtl/top/denc_config.sv",
    "rtl/top/denc_mirror.sv",
    "rtl/top/denc_mirror_bist.sv",
    "rtl/top/denc_readout.sv",
    "rtl/top/denc_rx_buffer.sv",
    "rtl/top/denc_rx_credit.sv",
    "rtl/top/denc_rx_input.sv",
    "rtl/top/denc_scatter.sv",
    "rtl/top/denc_status.sv",
    "rtl/top/denc_tap.sv",
    "rtl/top/denc_test_bridge.sv",
    "rtl/top/denc_tx_arbiter.sv",
    "rtl/top/denc_tx_pair.sv",
    "rtl/top/denc_tx_select.sv",
    "rtl/top/denc_tx_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "denc_tb",
    "files": [
      "tb/denc_ref_model.sv",
      "tb/denc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput +seed=1",
      "+test=latency +seed=2",
      "+test=allchange +seed=3",
      "+test=rx_conflicts +seed=4",
      "+test=flow_control +seed=5",
      "+test=configuration +seed=6",
      "+test=residuals +seed=7",
      "+test=framing +seed=8",
      "+test=bist +seed=9 +fault_slices=15 +fault_lane=5 +denc_fault_macro=g_lane[5].u_lane.u_memory.u_macro +denc_fault_address=77 +denc_fault_bit=13",
      "+test=resets +seed=10 +verilator+rand+reset+2 +fault_memory=11 +denc_fault_macro=u_mirror.gen_bank[5].gen_half[1].u_memory.u_macro +denc_fault_address=202 +denc_fault_bit=7",
      "+test=fullrate +seed=11",
      "+test=link +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/denc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "denc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/denc/config.mk",
    "sdc": [
      "sdc/denc/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
