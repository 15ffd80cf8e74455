// Crossings between the TAP clock and clk: BIST start and results, and the link status copy.
module denc_test_bridge
  import denc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         tck,
  input  logic                         trst_n,

  // TAP SIDE
  input  logic                         bist_start,
  input  logic                         status_clear,
  input  logic                         link_select,
  output logic [MBIST_STATUS_BITS-1:0] mbist_status,
  output logic [LINK_STATUS_BITS:0]    link_status,

  // CLK SIDE
  output logic                         start_sync,
  output logic                         stop,
  input  logic [SLICES-1:0]            slice_done,
  input  logic [SLICES-1:0]            slice_fail,
  input  logic [SLICES-1:0][2:0]       slice_fail_lane,
  input  logic [SLICES-1:0][6:0]       slice_fail_address,
  input  logic                         mirror_done,
  input  logic                         mirror_fail,
  input  logic [3:0]                   mirror_fail_memory,
  input  logic [7:0]                   mirror_fail_address,
  input  logic [LINK_STATUS_BITS-1:0]  counters
);

  localparam int ENGINES = SLICES + 1;

  logic                                bist_dirty;
  logic [ENGINES-1:0]                  engine_done;
  logic [ENGINES-1:0]                  done_sync;
  logic [ENGINES-1:0][13:0]            engine_result;   // {fail, fields}, slice fields in the low 10 bits
  logic [ENGINES-1:0][1:0]             done_count;      // tck edges with the synchronized done seen
  logic [ENGINES-1:0][13:0]            result_copy;
  logic [ENGINES-1:0]                  status_done;
  logic [ENGINES-1:0][13:0]            status_result;
  logic                                link_hold;
  logic                                link_ready;
  logic                                copy_armed;
  logic                                copy_kept;
  logic [LINK_STATUS_BITS-1:0]         counters_copy;

  // BIST START INTO CLK
  denc_sync u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_sync)
  );

  // A BIST run leaves every memory undefined, so traffic stays stopped until the next rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_dirty <= 1'b0;
    end else if (start_sync) begin
      bist_dirty <= 1'b1;
    end
  end

  assign stop = start_sync | bist_dirty;

  // ENGINE RESULTS
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_result
    assign engine_done[slice] = slice_done[slice];
    assign engine_result[slice] = {1'b0, slice_fail[slice], 2'b00, slice_fail_address[slice], slice_fail_lane[slice]};
  end

  assign engine_done[SLICES] = mirror_done;
  assign engine_result[SLICES] = {1'b0, mirror_fail, mirror_fail_address, mirror_fail_memory};

  // RESULTS INTO TCK
  // rst_n, or start falling, clears an engine's done and its result on one clk edge, so
  // the synchronized done outlives the result by up to two tck edges. The result is
  // copied on the tck edge that first sees the synchronized done and loaded only when
  // done is still seen three edges later, by which time done has been sampled high a
  // tck period either side of the copy. A reset and a whole new run take far longer
  // than that, so the copy is the held result of a finished run.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    denc_sync u_done_sync (
      .clk (tck),
      .d   (engine_done[engine]),
      .q   (done_sync[engine])
    );

    always_ff @(posedge tck or negedge trst_n) begin
      if (!trst_n) begin
        done_count[engine] <= '0;
      end else if (status_clear || !bist_start || !done_sync[engine]) begin
        done_count[engine] <= '0;
      end else if (done_count[engine] != 2'd3) begin
        done_count[engine] <= done_count[engine] + 2'd1;
      end
    end

    always_ff @(posedge tck) begin
      if (done_count[engine] == 2'd0) begin
        result_copy[engine] <= engine_result[engine];
      end
    end

    always_ff @(posedge tck or negedge trst_n) begin
      if (!trst_n) begin
        status_done[engine] <= 1'b0;
        status_result[engine] <= '0;
      end else if (status_clear) begin
        status_done[engine] <= 1'b0;
        status_result[engine] <= '0;
      end else if (bist_start && done_sync[engine] && done_count[engine] == 2'd3 && !status_done[engine]) begin
        status_done[engine] <= 1'b1;
        if (result_copy[engine][12]) begin
          status_result[engine] <= result_copy[engine];
        end
      end
    end
  end

  // STATUS LAYOUT
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_status
    assign mbist_status[SLICE_BIST_STATUS_BITS*slice +: SLICE_BIST_STATUS_BITS] = {status_result[slice][9:0], status_result[slice][12], status_done[slice]};
  end

  assign mbist_status[SLICES*SLICE_BIST_STATUS_BITS +: MIRROR_BIST_STATUS_BITS] = {status_result[SLICES][11:0], status_result[SLICES][12], status_done[SLICES]};

  // LINK STATUS HOLD
  // The copy follows the counters only while the hold is low, which spans every
  // instruction scan, so no Capture-DR can find it moving. rst_n leaves the copy as it
  // stands and drops the ready bit instead, until the hold falls and rises again.
  denc_sync u_hold_sync (
    .clk (clk),
    .d   (link_select),
    .q   (link_hold)
  );

  always_ff @(posedge clk) begin
    if (!link_hold) begin
      counters_copy <= counters;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_armed <= 1'b0;
      copy_kept <= 1'b0;
    end else begin
      if (!link_hold) begin
        copy_armed <= 1'b1;
      end
      copy_kept <= link_hold && copy_armed;
    end
  end

  denc_sync u_ready_sync (
    .clk (tck),
    .d   (copy_kept),
    .q   (link_ready)
  );

  assign link_status = {counters_copy, link_ready};

endmodule
