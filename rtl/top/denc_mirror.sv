// Mirror of 4,096 words: eight banks of two single-port memories, each bank behind its own input registers.
module denc_mirror
  import denc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // BANK WRITES
  input  logic [BANKS-1:0]                         write_valid,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0]  write_address,
  input  logic [BANKS-1:0][WORD_BITS-1:0]          write_data,
  output logic                                     write_pending,

  // READ-OUT
  input  logic                                     read_valid,
  input  logic [BANK_ADDRESS_BITS-1:0]             read_address,
  output logic [MIRROR_MACROS-1:0][WORD_BITS-1:0]  read_data,

  // MEMORY BIST
  input  logic                                     bist_mode,
  input  logic                                     bist_enable,
  input  logic                                     bist_write_enable,
  input  logic [MIRROR_ADDRESS_BITS-1:0]           bist_address,
  input  logic                                     bist_write_value
);

  logic [BANKS-1:0][1:0]                         bank_enable;        // one for each macro of the bank
  logic [BANKS-1:0]                              bank_write_enable;
  logic [BANKS-1:0][MIRROR_ADDRESS_BITS-1:0]     bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0]               bank_write_data;

  assign write_pending = |bank_write_enable;

  // Nothing but the wrapper's BIST mux sits between these registers and the macro
  // pins, because the macro clocks are placed early to cover the 50 ps input hold.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank

    // MACRO INPUT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= '0;
        bank_write_enable[bank] <= 1'b0;
      end else if (read_valid) begin
        bank_enable[bank] <= read_address[BANK_ADDRESS_BITS-1] ? 2'b10 : 2'b01;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank][0] <= write_valid[bank] && !write_address[bank][BANK_ADDRESS_BITS-1];
        bank_enable[bank][1] <= write_valid[bank] && write_address[bank][BANK_ADDRESS_BITS-1];
        bank_write_enable[bank] <= write_valid[bank];
      end
      if (read_valid) begin
        bank_address[bank] <= read_address[MIRROR_ADDRESS_BITS-1:0];
      end else begin
        bank_address[bank] <= write_address[bank][MIRROR_ADDRESS_BITS-1:0];
      end
      if (write_valid[bank]) begin
        bank_write_data[bank] <= write_data[bank];
      end
    end

    // MEMORIES 2K AND 2K+1
    // Memory 2k+h holds the bank addresses whose bit 8 is h.
    for (genvar half = 0; half < 2; half++) begin : gen_half
      denc_sram_sp_256x64 u_memory (
        .clk               (clk),
        .enable            (bank_enable[bank][half]),
        .write_enable      (bank_write_enable[bank]),
        .address           (bank_address[bank]),
        .write_data        (bank_write_data[bank]),
        .read_data         (read_data[2*bank + half]),
        .bist_mode         (bist_mode),
        .bist_enable       (bist_enable),
        .bist_write_enable (bist_write_enable),
        .bist_address      (bist_address),
        .bist_write_value  (bist_write_value)
      );
    end
  end

endmodule
