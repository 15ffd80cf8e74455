// Mirror read-out: 512 beats of eight words, unrotated into a four-beat output FIFO.
module denc_readout
  import denc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     stop,
  input  logic                                     start,
  output logic                                     active,

  // MIRROR READS
  output logic                                     read_valid,
  output logic [BANK_ADDRESS_BITS-1:0]             read_address,
  input  logic [MIRROR_MACROS-1:0][WORD_BITS-1:0]  read_data,

  // READ-OUT PORT
  output logic                                     beat_valid,
  output logic                                     beat_last,
  output logic [READOUT_BITS-1:0]                  beat_data,
  input  logic                                     readout_ready
);

  localparam int FIFO_BEATS = 4;
  localparam int RING_BEATS = FIFO_BEATS - 1;

  logic [BANK_ADDRESS_BITS:0]    issued;       // beats issued, bit 9 once all are
  logic                          read1_valid;  // at the macro input registers
  logic [BANK_ADDRESS_BITS-1:0]  read1_beat;
  logic                          read2_valid;  // at the macro outputs
  logic [BANK_ADDRESS_BITS-1:0]  read2_beat;
  logic [2:0]                    occupancy;    // issued and not yet taken by the port
  logic                          pop;
  logic                          head_load;
  logic [2:0]                    beat_rotation;
  logic [READOUT_BITS-1:0]       incoming_data;
  logic                          incoming_last;
  logic [READOUT_BITS:0]         ring [RING_BEATS];
  logic [1:0]                    ring_write;
  logic [1:0]                    ring_read;
  logic [1:0]                    ring_count;
  logic                          from_ring;
  logic                          ring_push;
  logic                          ring_pop;
  logic                          head_clk;

  function automatic logic [1:0] ring_next(input logic [1:0] pointer);
    ring_next = (pointer == 2'(RING_BEATS - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // ISSUE
  // Reads are issued against the registered occupancy, so readout_ready reaches
  // only the FIFO. Four beats cover the loop from issue to the port and back.
  assign read_valid = active & !issued[BANK_ADDRESS_BITS] & (occupancy != 3'(FIFO_BEATS)) & !stop;
  assign read_address = issued[BANK_ADDRESS_BITS-1:0];
  assign pop = beat_valid & readout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active <= 1'b0;
      issued <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      occupancy <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issued <= '0;
      end else begin
        if (pop && beat_last) begin
          active <= 1'b0;
        end
        if (read_valid) begin
          issued <= issued + 1'b1;
        end
      end
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
      occupancy <= occupancy + 3'(read_valid) - 3'(pop);
    end
    read1_beat <= read_address;
    read2_beat <= read1_beat;
  end

  // UNROTATION
  // Lane k of beat m is word 8m+k, which lives in bank k ^ bank_rotation(m).
  assign beat_rotation = bank_rotation(read2_beat);

  for (genvar lane = 0; lane < BANKS; lane++) begin : gen_lane
    logic [3:0] memory;

    assign memory = {3'(lane) ^ beat_rotation, read2_beat[BANK_ADDRESS_BITS-1]};
    assign incoming_data[WORD_BITS*lane +: WORD_BITS] = read_data[memory];
  end

  assign incoming_last = read2_beat == BANK_ADDRESS_BITS'(READOUT_BEATS - 1);

  // FIFO CONTROL
  // A beat is written into the ring in every case and kept there only when the head
  // does not take it, so readout_ready drives the head load enable and the pointers alone.
  assign head_load = !beat_valid | readout_ready;
  assign from_ring = ring_count != '0;
  assign ring_push = read2_valid & !(head_load & !from_ring);
  assign ring_pop = head_load & from_ring;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      beat_valid <= 1'b0;
      ring_count <= '0;
      ring_write <= '0;
      ring_read <= '0;
    end else begin
      if (head_load) begin
        beat_valid <= from_ring | read2_valid;
      end
      if (ring_push) begin
        ring_write <= ring_next(ring_write);
      end
      if (ring_pop) begin
        ring_read <= ring_next(ring_read);
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
    end
  end

  // FIFO ENTRIES
  for (genvar entry = 0; entry < RING_BEATS; entry++) begin : gen_entry
    logic                  entry_clk;
    logic [READOUT_BITS:0] stored;

    denc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (read2_valid && (ring_write == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {incoming_last, incoming_data};
    end

    assign ring[entry] = stored;
  end

  denc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (from_ring) begin
      {beat_last, beat_data} <= ring[ring_read];
    end else begin
      {beat_last, beat_data} <= {incoming_last, incoming_data};
    end
  end

endmodule
