// March C- engine for the sixteen mirror memories, run in parallel.
module denc_mirror_bist
  import denc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     start,

  // MEMORY SIDE
  input  logic [MIRROR_MACROS-1:0][WORD_BITS-1:0]  read_data,
  output logic                                     bist_mode,
  output logic                                     bist_enable,
  output logic                                     bist_write_enable,
  output logic [MIRROR_ADDRESS_BITS-1:0]           bist_address,
  output logic                                     bist_write_value,

  // RESULT
  output logic                                     done,
  output logic                                     fail,
  output logic [3:0]                               fail_memory,
  output logic [MIRROR_ADDRESS_BITS-1:0]           fail_address
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FLUSH,
    FINISHED
  } state_t;

  localparam logic [MIRROR_ADDRESS_BITS-1:0] TOP_ADDRESS = '1;

  state_t                          state;
  logic [2:0]                      element;   // 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  logic [MIRROR_ADDRESS_BITS-1:0]  address;
  logic                            write_phase;
  logic [1:0]                      flush_count;
  logic                            operation_read;
  logic                            write_value;
  logic                            read_expect;
  logic                            descending;
  logic                            last_address;
  logic                            next_descending;
  logic                            check1_valid;
  logic                            check1_expect;
  logic [MIRROR_ADDRESS_BITS-1:0]  check1_address;
  logic                            check2_valid;
  logic                            check2_expect;
  logic [MIRROR_ADDRESS_BITS-1:0]  check2_address;
  logic [MIRROR_MACROS-1:0]        mismatch;
  logic [MIRROR_MACROS-1:0]        mismatch_q;
  logic [MIRROR_ADDRESS_BITS-1:0]  mismatch_address;
  logic [3:0]                      first_memory;

  // ELEMENT DECODE
  // The memories are single-port, so a read and the write after it take two clocks.
  assign operation_read = (element != 3'd0) && (!write_phase || (element == 3'd5));
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_expect = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      flush_count <= '0;
      bist_mode <= 1'b0;
      bist_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_address <= '0;
      bist_write_value <= 1'b0;
      check1_valid <= 1'b0;
      check1_expect <= 1'b0;
      check1_address <= '0;
      done <= 1'b0;
    end else begin
      bist_mode <= 1'b1;
      bist_enable <= state == MARCH;
      bist_write_enable <= (state == MARCH) && !operation_read;
      bist_address <= address;
      bist_write_value <= write_value;
      check1_valid <= (state == MARCH) && operation_read;
      check1_expect <= read_expect;
      check1_address <= address;

      case (state)
        IDLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (operation_read && (element != 3'd5)) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'd5) begin
              state <= FLUSH;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? TOP_ADDRESS : '0;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd3) begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COMPARE
  for (genvar memory = 0; memory < MIRROR_MACROS; memory++) begin : gen_compare
    assign mismatch[memory] = check2_valid && (read_data[memory] != {WORD_BITS{check2_expect}});
  end

  function automatic logic [3:0] lowest_set(input logic [MIRROR_MACROS-1:0] flags);
    lowest_set = '0;
    for (int memory = MIRROR_MACROS - 1; memory >= 0; memory--) begin
      if (flags[memory]) begin
        lowest_set = 4'(memory);
      end
    end
  endfunction

  assign first_memory = lowest_set(mismatch_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      check2_valid <= 1'b0;
      check2_expect <= 1'b0;
      check2_address <= '0;
      mismatch_q <= '0;
      mismatch_address <= '0;
      fail <= 1'b0;
      fail_memory <= '0;
      fail_address <= '0;
    end else begin
      check2_valid <= check1_valid;
      check2_expect <= check1_expect;
      check2_address <= check1_address;
      mismatch_q <= mismatch;
      mismatch_address <= check2_address;
      if (!fail && (mismatch_q != '0)) begin
        fail <= 1'b1;
        fail_memory <= first_memory;
        fail_address <= mismatch_address;
      end
    end
  end

endmodule
