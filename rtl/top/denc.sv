// DENC top: four slices, the transmit arbiter, the receive scatter into the mirror, read-out, BIST and TAP.
module denc
  import denc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // CAPTURE
  input  logic                     cap_valid,
  input  logic                     cap_first,
  input  logic                     cap_last,
  input  logic [CAP_BITS-1:0]      cap_data,
  output logic                     cap_ready,

  // TRANSMIT TO THE PCS
  output logic                     tx_valid,
  output logic [1:0]               tx_kind,
  output logic [SLOTS-1:0]         tx_mask,
  output logic [FRAME_BITS-1:0]    tx_data,
  input  logic                     tx_ready,

  // RECEIVE FROM THE PCS
  input  logic                     rx_valid,
  input  logic [1:0]               rx_kind,
  input  logic [SLOTS-1:0]         rx_mask,
  input  logic [FRAME_BITS-1:0]    rx_data,
  output logic                     rx_credit,
  input  logic                     rx_link_up,

  // READ-OUT
  output logic                     readout_valid,
  output logic                     readout_last,
  output logic [READOUT_BITS-1:0]  readout_data,
  input  logic                     readout_ready,

  // TEST ACCESS PORT
  input  logic                     tck,
  input  logic                     tms,
  input  logic                     tdi,
  input  logic                     trst_n,
  output logic                     tdo,

  // SCAN
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
