// IEEE 1149.1 test access port with the MBIST and link status registers.
module denc_tap
  import denc_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,

  // TEST DATA REGISTERS
  output logic                         bist_start,
  output logic                         status_clear,
  output logic                         link_select,
  input  logic [MBIST_STATUS_BITS-1:0] mbist_status,
  input  logic [LINK_STATUS_BITS:0]    link_status
);

  // TAP CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam int DR_BITS = LINK_STATUS_BITS + 1;

  logic [3:0]           state;
  logic [3:0]           state_next;
  logic [IR_BITS-1:0]   instruction;
  logic [IR_BITS-1:0]   ir_shift;
  logic [DR_BITS-1:0]   dr_shift;
  logic [DR_BITS-1:0]   dr_capture;
  logic [6:0]           dr_length;
  logic                 tdo_next;
  logic [DR_BITS-1:0]   dr_shifted;
  logic                 link_ready;
  logic [LINK_STATUS_BITS-1:0] link_counters;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else begin
      case (state)
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
        end
        default: begin
        end
      endcase
    end
  end

  // LINK STATUS QUALIFIER
  // The counters copy comes from clk, so its bits are loaded only behind the
  // synchronized ready bit and read 0 until the copy is known to be still.
  assign link_ready = link_status[0];
  assign link_counters = link_status[LINK_STATUS_BITS:1] & {LINK_STATUS_BITS{link_ready}};

  // DATA REGISTER SELECT
  always_comb begin
    dr_capture = '0;
    case (instruction)
      IR_IDCODE: begin
        dr_capture[31:0] = IDCODE;
        dr_length = 7'd32;
      end
      IR_MBIST_CONTROL: begin
        dr_capture[0] = bist_start;
        dr_length = 7'd1;
      end
      IR_MBIST_STATUS: begin
        dr_capture[MBIST_STATUS_BITS-1:0] = mbist_status;
        dr_length = 7'(MBIST_STATUS_BITS);
      end
      IR_LINK_STATUS: begin
        dr_capture = {link_counters, link_ready};
        dr_length = 7'(DR_BITS);
      end
      default: begin
        dr_length = 7'd1;
      end
    endcase
  end

  // DATA REGISTER
  // One shift register serves every instruction, and tdi enters at the top bit of
  // the selected length.
  for (genvar position = 0; position < DR_BITS; position++) begin : gen_shift
    if (position < DR_BITS - 1) begin : gen_inner
      assign dr_shifted[position] = (7'(position) == dr_length - 7'd1) ? tdi : dr_shift[position+1];
    end else begin : gen_top
      assign dr_shifted[position] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          dr_shift <= dr_capture;
        end
        SHIFT_DR: begin
          dr_shift <= dr_shifted;
        end
        default: begin
        end
      endcase
    end
  end

  // UPDATE REGISTERS
  // Updates take the falling edge of tck in Update-IR and Update-DR, so that they
  // stand even when tck stops low in that state. link_select is a register of its
  // own so that the decode reaching the clk synchronizer never glitches, and it falls
  // for every instruction scan, so that selecting LINK_STATUS again freezes a new copy.
  // status_clear is held for the rising edge that leaves Update-DR, where the bridge
  // takes it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      link_select <= 1'b0;
      bist_start <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      status_clear <= 1'b0;
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
          link_select <= 1'b0;
          bist_start <= 1'b0;
        end
        CAPTURE_IR: begin
          link_select <= 1'b0;
        end
        UPDATE_IR: begin
          instruction <= ir_shift;
          link_select <= ir_shift == IR_LINK_STATUS;
        end
        UPDATE_DR: begin
          if (instruction == IR_MBIST_CONTROL) begin
            bist_start <= dr_shift[0];
            status_clear <= dr_shift[0] && !bist_start;   // a start written over start leaves the status
          end
        end
        default: begin
        end
      endcase
    end
  end

  // TDO
  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) ? dr_shift[0] : 1'b0;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
