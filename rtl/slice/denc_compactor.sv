// Compactor: packs the changed words of each beat into eight-slot frames and flushes the last group of a snapshot.
module denc_compactor
  import denc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic [1:0]                       slice_id,

  // S2 BEAT
  input  logic [LANES-1:0]                 s2_flags,
  input  logic [LANES-1:0][WORD_BITS-1:0]  s2_words,
  input  logic [BEAT_BITS-1:0]             s2_beat,
  input  logic                             s2_end,
  input  logic                             s2_flush,

  // FRAMES STILL IN THE CROSSBAR
  output logic                             s3_frame_valid,
  output logic                             s4_frame_valid,

  // S5 FRAME
  output logic                             frame_valid,
  output logic                             frame_last,
  output logic [SLOTS-1:0]                 frame_mask,
  output logic [SLOTS-1:0][SLOT_BITS-1:0]  frame_data
);

  localparam int HELD_SLOTS = SLOTS - 1;

  // ONE-HOT SELECTION
  function automatic logic [WORD_BITS-1:0] select_word(
    input logic [SLOTS-1:0][WORD_BITS-1:0] words,
    input logic [SLOTS-1:0]                select
  );
    select_word = '0;
    for (int source = 0; source < SLOTS; source++) begin
      select_word = select_word | ({WORD_BITS{select[source]}} & words[source]);
    end
  endfunction

  function automatic logic [2:0] select_field(
    input logic [SLOTS-1:0][2:0] fields,
    input logic [SLOTS-1:0]      select
  );
    select_field = '0;
    for (int source = 0; source < SLOTS; source++) begin
      select_field = select_field | ({3{select[source]}} & fields[source]);
    end
  endfunction

  function automatic logic [2:0] select_lane(input logic [LANES-1:0] select);
    select_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_lane = select_lane | ({3{select[lane]}} & 3'(lane));
    end
  endfunction

  // S3
  logic [LANES-1:0][WORD_BITS-1:0]  s3_words;
  logic [BEAT_BITS-1:0]             s3_beat;
  logic [SLOTS-1:0][LANES-1:0]      s3_select;      // slot k takes lane l
  logic [2:0]                       s3_residual;    // slots held before this beat
  logic                             s3_full;
  logic                             s3_last;

  // S4
  logic [SLOTS-1:0][WORD_BITS-1:0]  s4_words;
  logic [SLOTS-1:0][2:0]            s4_lanes;
  logic [BEAT_BITS-1:0]             s4_beat;
  logic [SLOTS-1:0][SLOTS-1:0]      s4_rotate;      // slot j takes compacted slot k
  logic [HELD_SLOTS-1:0]            s4_from_held;
  logic [HELD_SLOTS-1:0]            s4_keep_held;
  logic [SLOTS-1:0]                 s4_mask;
  logic                             s4_last;

  // S5
  logic [HELD_SLOTS-1:0][SLOT_BITS-1:0]  held;

  // PREFIX SUMS
  logic [3:0][1:0]        pair_count;
  logic [1:0][2:0]        quad_count;
  logic [1:0]             upper_three_count;
  logic [LANES-1:0][2:0]  position;
  logic [3:0]             changed_count;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_count[pair] = {1'b0, s2_flags[2*pair]} + {1'b0, s2_flags[2*pair+1]};
  end

  assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
  assign upper_three_count = pair_count[2] + {1'b0, s2_flags[6]};

  assign position[0] = 3'd0;
  assign position[1] = {2'b00, s2_flags[0]};
  assign position[2] = {1'b0, pair_count[0]};
  assign position[3] = {1'b0, pair_count[0]} + {2'b00, s2_flags[2]};
  assign position[4] = quad_count[0];
  assign position[5] = quad_count[0] + {2'b00, s2_flags[4]};
  assign position[6] = quad_count[0] + {1'b0, pair_count[2]};
  assign position[7] = quad_count[0] + {1'b0, upper_three_count};
  assign changed_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};

  // COMPACTION SELECTS
  // A word can only move down, so slot k looks at lanes k and above.
  logic [SLOTS-1:0][LANES-1:0]  compact_select;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compact_select
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane >= slot) begin : g_reachable
        assign compact_select[slot][lane] = s2_flags[lane] && (position[lane] == 3'(slot));
      end else begin : g_unreachable
        assign compact_select[slot][lane] = 1'b0;
      end
    end
  end

  // RESIDUAL LOOP
  // This is the slice's only one-clock recurrence. Only the 3-bit add of the
  // held count sits in the loop, because the changed count comes from S2 registers.
  logic [2:0]  residual;
  logic        last_frame_sent;                 // the end beat's full frame carried group_last
  logic [3:0]  residual_sum;
  logic        group_full;
  logic        ends_on_full_frame;
  logic        flush_frame;

  // The flush slot is the idle clock after an end beat. It sends the held slots,
  // or a mask-0 frame, unless the end beat's full frame already carried group_last.
  assign residual_sum = {1'b0, residual} + changed_count;
  assign group_full = residual_sum[3];
  assign ends_on_full_frame = s2_end & group_full & (residual_sum[2:0] == 3'd0);
  assign flush_frame = s2_flush & !last_frame_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      residual <= '0;
      last_frame_sent <= 1'b0;
      s3_frame_valid <= 1'b0;
    end else begin
      if (s2_flush) begin
        residual <= '0;
      end else begin
        residual <= residual_sum[2:0];
      end
      last_frame_sent <= ends_on_full_frame;
      s3_frame_valid <= group_full | flush_frame;
    end
  end

  always_ff @(posedge clk) begin
    s3_words <= s2_words;
    s3_beat <= s2_beat;
    s3_select <= compact_select;
    s3_residual <= residual;
    s3_full <= group_full;
    s3_last <= ends_on_full_frame | flush_frame;
  end

  // S4 COMPACTION
  logic [SLOTS-1:0][WORD_BITS-1:0]  compacted_words;
  logic [SLOTS-1:0][2:0]            compacted_lanes;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compact
    assign compacted_words[slot] = select_word(s3_words, s3_select[slot]);
    assign compacted_lanes[slot] = select_lane(s3_select[slot]);
  end

  // MERGE SELECTS
  // The new words are rotated up past the held slots. Slots below the residual
  // come from the held register, and keep it unless a full frame leaves.
  logic [SLOTS-1:0][SLOTS-1:0]  rotate_select;
  logic [HELD_SLOTS-1:0]        below_residual;

  for (genvar slot = 0; slot < HELD_SLOTS; slot++) begin : g_below
    assign below_residual[slot] = 3'(slot) < s3_residual;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_rotate_select
    for (genvar source = 0; source < SLOTS; source++) begin : g_source
      assign rotate_select[slot][source] = s3_residual == 3'(slot - source);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_frame_valid <= 1'b0;
    end else begin
      s4_frame_valid <= s3_frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_words <= compacted_words;
    s4_lanes <= compacted_lanes;
    s4_beat <= s3_beat;
    s4_rotate <= rotate_select;
    s4_from_held <= below_residual;
    s4_keep_held <= below_residual & {HELD_SLOTS{!s3_full}};
    s4_mask <= s3_full ? '1 : {1'b0, below_residual};
    s4_last <= s3_last;
  end

  // S5 ROTATION AND CARRY MERGE
  logic [SLOTS-1:0][SLOT_BITS-1:0]       rotated;
  logic [SLOTS-1:0][SLOT_BITS-1:0]       merged;
  logic [HELD_SLOTS-1:0][SLOT_BITS-1:0]  held_next;
  logic [SLOTS-1:0][WORD_BITS-1:0]       rotated_words;
  logic [SLOTS-1:0][2:0]                 rotated_lanes;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_rotate
    assign rotated_words[slot] = select_word(s4_words, s4_rotate[slot]);
    assign rotated_lanes[slot] = select_field(s4_lanes, s4_rotate[slot]);
    assign rotated[slot] = {s4_beat, slice_id, rotated_lanes[slot], rotated_words[slot]};
  end

  for (genvar slot = 0; slot < HELD_SLOTS; slot++) begin : g_merge
    assign merged[slot] = s4_from_held[slot] ? held[slot] : rotated[slot];
    assign held_next[slot] = s4_keep_held[slot] ? held[slot] : rotated[slot];
  end

  assign merged[SLOTS-1] = rotated[SLOTS-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= s4_frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
    frame_data <= merged;
    frame_mask <= s4_mask;
    frame_last <= s4_last;
  end

endmodule
