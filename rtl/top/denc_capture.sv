// Capture handshake and S0 registers shared by the four slices, and the top's own record of snapshot framing.
module denc_capture
  import denc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stop,

  // CAPTURE PINS
  input  logic                 cap_valid,
  input  logic                 cap_first,
  input  logic                 cap_last,
  input  logic [CAP_BITS-1:0]  cap_data,
  input  logic [SLICES-1:0]    slice_cap_ready,
  output logic                 cap_ready_q,
  output logic                 first_transfer,
  output logic                 normal_end,      // a cap_last on beat 127 stands in S0

  // S0 TO THE SLICES
  output logic                 s0_valid,
  output logic                 s0_accept,       // cap_ready_q of the clock in which the beat was at the pins
  output logic                 s0_first,
  output logic                 s0_last,
  output logic [CAP_BITS-1:0]  s0_data,

  // FRAMING FAULTS
  output logic                 stray_beat,
  output logic                 early_last,
  output logic                 late_beat,
  output logic                 missing_last
);

  logic       last_transfer;
  logic       beat_taken;
  logic       beat_first;
  logic       beat_last;
  logic       snapshot_open;
  logic [7:0] beat_number;    // of the next beat, held at 128 once late
  logic       beat_late;
  logic       beat_before_last;

  // READY REGISTER
  // The clock after a cap_last transfer is kept free for the slices' flush frames.
  assign last_transfer = cap_valid & cap_last & cap_ready_q;
  assign first_transfer = cap_valid & cap_first & cap_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ready_q <= 1'b0;
    end else begin
      cap_ready_q <= (&slice_cap_ready) & !last_transfer & !stop;
    end
  end

  // S0 REGISTERS
  // Every capture pin goes straight into a register here at the south edge, so the
  // long wires to the northern slices start from a flop and get a whole clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_accept <= 1'b0;
    end else begin
      s0_valid <= cap_valid;
      s0_accept <= cap_ready_q;
    end
    s0_first <= cap_first;
    s0_last <= cap_last;
    s0_data <= cap_data;
  end

  assign beat_taken = s0_valid & s0_accept;
  assign beat_first = s0_first;
  assign beat_last = s0_last;

  // FRAMING TRACKER
  assign beat_late = beat_number[7];
  assign beat_before_last = !beat_late & (beat_number != 8'd127);
  assign normal_end = beat_taken & beat_last & !beat_first & snapshot_open & (beat_number == 8'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_open <= 1'b0;
      beat_number <= '0;
      stray_beat <= 1'b0;
      early_last <= 1'b0;
      late_beat <= 1'b0;
      missing_last <= 1'b0;
    end else begin
      stray_beat <= beat_taken & !beat_first & !snapshot_open;
      missing_last <= beat_taken & beat_first & snapshot_open;
      late_beat <= beat_taken & !beat_first & snapshot_open & beat_late;
      early_last <= beat_taken & beat_last & (beat_first | (snapshot_open & beat_before_last));

      if (beat_taken & beat_first) begin
        snapshot_open <= !beat_last;
        beat_number <= 8'd1;
      end else if (beat_taken & snapshot_open) begin
        snapshot_open <= !beat_last;
        if (!beat_late) begin
          beat_number <= beat_number + 8'd1;
        end
      end
    end
  end

endmodule
