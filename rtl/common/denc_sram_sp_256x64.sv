// Mirror memory: one 256x64 single-port RAM with the BIST input mux.
module denc_sram_sp_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_value
);

  logic        macro_enable;
  logic        macro_write_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // BIST MUX
  assign macro_enable = bist_mode ? bist_enable : enable;
  assign macro_write_enable = bist_mode ? bist_write_enable : write_enable;
  assign macro_address = bist_mode ? bist_address : address;
  assign macro_write_data = bist_mode ? {64{bist_write_value}} : write_data;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write_enable),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

endmodule
