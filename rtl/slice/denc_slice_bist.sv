// Memory BIST of the slice: March C- over the eight lane memories in parallel.
module denc_slice_bist
  import denc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  bist_start,

  // LANE MEMORY INPUTS
  output logic                  bist_mode,
  output logic                  bist_read_enable,
  output logic [BEAT_BITS-1:0]  bist_read_address,
  output logic                  bist_write_enable,
  output logic [BEAT_BITS-1:0]  bist_write_address,
  output logic                  bist_write_value,

  // READ CHECK IN THE LANES
  output logic                  bist_check,
  output logic                  bist_expected,
  input  logic [LANES-1:0]      lane_mismatch,

  // RESULT
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [2:0]            bist_fail_lane,
  output logic [BEAT_BITS-1:0]  bist_fail_address
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  // March C- elements, in order: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                state;
  logic [2:0]            element;
  logic [BEAT_BITS-1:0]  step;
  logic                  gap;                    // idle slot between elements
  logic [1:0]            drain_count;

  logic                  issue;
  logic                  op_read;
  logic                  op_write;
  logic                  op_write_value;
  logic                  op_expected;
  logic [BEAT_BITS-1:0]  op_address;

  logic                  write_request;
  logic                  write_request_value;
  logic                  expected_request;
  logic [BEAT_BITS-1:0]  check_address;
  logic [BEAT_BITS-1:0]  mismatch_address;
  logic [2:0]            first_lane;

  // SEQUENCER
  // The write of an address follows its read by one clock, so a read never meets
  // a write of the same address. The gap after each element lets the last write
  // land before the next element reads it back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      element <= '0;
      step <= '0;
      gap <= 1'b0;
      drain_count <= '0;
      bist_mode <= 1'b0;
      bist_done <= 1'b0;
    end else if (!bist_start) begin
      state <= STATE_IDLE;
      bist_mode <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_MARCH;
          element <= '0;
          step <= '0;
          gap <= 1'b0;
          bist_mode <= 1'b1;
        end
        STATE_MARCH: begin
          if (gap) begin
            gap <= 1'b0;
          end else if (&step) begin
            step <= '0;
            gap <= 1'b1;
            element <= element + 3'd1;
            if (element == LAST_ELEMENT) begin
              state <= STATE_DRAIN;
              drain_count <= '0;
            end
          end else begin
            step <= step + 7'd1;
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= STATE_DONE;
            bist_mode <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // OPERATION OF THE STEP
  assign issue = (state == STATE_MARCH) && !gap;
  assign op_read = issue && (element != 3'd0);
  assign op_write = issue && (element != LAST_ELEMENT);
  assign op_write_value = (element == 3'd1) || (element == 3'd3);
  assign op_expected = (element == 3'd2) || (element == 3'd4);
  assign op_address = ((element == 3'd3) || (element == 3'd4)) ? ~step : step;

  // MEMORY INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_read_enable <= 1'b0;
      write_request <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_read_enable <= op_read;
      write_request <= op_write;
      bist_write_enable <= write_request;
      bist_check <= bist_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_read_address <= op_address;
    write_request_value <= op_write_value;
    expected_request <= op_expected;
    bist_write_address <= bist_read_address;
    bist_write_value <= write_request_value;
    bist_expected <= expected_request;
    check_address <= bist_read_address;
    mismatch_address <= check_address;
  end

  // RESULT
  // The first failing read wins, and the lowest lane among those failing on it.
  always_comb begin
    first_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_mismatch[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !bist_start) begin
      bist_fail <= 1'b0;
      bist_fail_lane <= '0;
      bist_fail_address <= '0;
    end else if (!bist_fail && (|lane_mismatch) && (state == STATE_MARCH || state == STATE_DRAIN)) begin
      bist_fail <= 1'b1;
      bist_fail_lane <= first_lane;
      bist_fail_address <= mismatch_address;
    end
  end

endmodule
