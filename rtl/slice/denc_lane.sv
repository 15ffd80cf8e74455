// Compare lane: one lane memory, the change flag of its word and the write-back.
module denc_lane
  import denc_pkg::*;
(
  input  logic                  clk,

  // CAPTURE
  input  logic [WORD_BITS-1:0]  cap_word,
  input  logic                  read_enable_next,
  input  logic [BEAT_BITS-1:0]  read_address_next,
  input  logic                  write_enable_next,
  input  logic [BEAT_BITS-1:0]  write_address_next,
  input  logic                  s1_belongs,
  input  logic                  s1_send_all,
  input  logic [WORD_BITS-1:0]  compare_mask,

  // S2
  output logic                  s2_flag,
  output logic [WORD_BITS-1:0]  s2_word,

  // MEMORY BIST
  input  logic                  bist_mode,
  input  logic                  bist_read_enable,
  input  logic [BEAT_BITS-1:0]  bist_read_address,
  input  logic                  bist_write_enable,
  input  logic [BEAT_BITS-1:0]  bist_write_address,
  input  logic                  bist_write_value,
  input  logic                  bist_check,
  input  logic                  bist_expected,
  output logic                  bist_mismatch
);

  logic [WORD_BITS-1:0]  s1_word;                // also the write data
  logic                  read_enable;
  logic [BEAT_BITS-1:0]  read_address;
  logic                  write_enable;
  logic [BEAT_BITS-1:0]  write_address;
  logic [WORD_BITS-1:0]  old_word;
  logic                  word_differs;

  // S1 AND MEMORY INPUT REGISTERS
  // Every macro input comes straight from a register, so that the early memory clock covers its hold.
  always_ff @(posedge clk) begin
    s1_word <= cap_word;
    read_enable <= read_enable_next;
    read_address <= read_address_next;
    write_enable <= write_enable_next;
    write_address <= write_address_next;
  end

  denc_sram_1r1w_128x64 u_memory (
    .clk                (clk),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (old_word),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (s1_word),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value)
  );

  // S2 COMPARE
  assign word_differs = |((s1_word ^ old_word) & compare_mask);

  always_ff @(posedge clk) begin
    s2_flag <= s1_belongs & (s1_send_all | word_differs);
    s2_word <= s1_word;
  end

  // BIST READ CHECK
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check & (old_word != {WORD_BITS{bist_expected}});
  end

endmodule
