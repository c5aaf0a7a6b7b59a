// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        status_valid,
  input  logic [10:0] status
);

  typedef enum logic [3:0] {
    TestLogicReset = 4'h0,
    RunTestIdle    = 4'h1,
    SelectDr       = 4'h2,
    CaptureDr      = 4'h3,
    ShiftDr        = 4'h4,
    Exit1Dr        = 4'h5,
    PauseDr        = 4'h6,
    Exit2Dr        = 4'h7,
    UpdateDr       = 4'h8,
    SelectIr       = 4'h9,
    CaptureIr      = 4'hA,
    ShiftIr        = 4'hB,
    Exit1Ir        = 4'hC,
    PauseIr        = 4'hD,
    Exit2Ir        = 4'hE,
    UpdateIr       = 4'hF
  } tap_state_t;

  localparam logic [3:0]  InstrIdcode = 4'h1;
  localparam logic [3:0]  InstrRun    = 4'h8;
  localparam logic [3:0]  InstrStatus = 4'h9;
  localparam logic [31:0] Idcode      = 32'h1057C001;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  // Successor of each state, indexed by its code, for TMS low and TMS high.
  localparam tap_state_t NextLow [16] = '{
    RunTestIdle, RunTestIdle, CaptureDr, ShiftDr, ShiftDr, PauseDr, PauseDr, ShiftDr,
    RunTestIdle, CaptureIr, ShiftIr, ShiftIr, PauseIr, PauseIr, ShiftIr, RunTestIdle
  };
  localparam tap_state_t NextHigh [16] = '{
    TestLogicReset, SelectDr, SelectIr, Exit1Dr, Exit1Dr, UpdateDr, Exit2Dr, UpdateDr,
    SelectDr, TestLogicReset, Exit1Ir, Exit1Ir, UpdateIr, Exit2Ir, UpdateIr, SelectDr
  };

  // Five rising edges of TCK with TMS high reach Test-Logic-Reset from any
  // state. The run of TMS high is also kept in a shift register whose bits
  // follow from TMS alone, so that the fifth such edge sets the state even
  // where the state was unknown, as in a simulation without jtag_trst_n. For
  // every known state the override gives the successor that the table gives.
  logic [3:0] tms_high;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tms_high <= '0;
    end else begin
      tms_high <= {tms_high[2:0] & {3{tms}}, tms};
    end
  end

  assign state_next = (tms && tms_high[3]) ? TestLogicReset :
                      tms ? NextHigh[state] : NextLow[state];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir       <= InstrIdcode;
    end else begin
      case (state)
        TestLogicReset: ir <= InstrIdcode;
        CaptureIr:      ir_shift <= 4'b0001;
        ShiftIr:        ir_shift <= {tdi, ir_shift[3:1]};
        UpdateIr:       ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // BIST HANDSHAKE
  logic ack_sync;
  logic valid_sync;

  sync_bit u_sync_ack (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  sync_bit u_sync_valid (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_valid),
    .q     (valid_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (bist_req && ack_sync) begin
      bist_req <= 1'b0;
    end else if (state == UpdateIr && ir_shift == InstrRun && !bist_req && !ack_sync) begin
      bist_req <= 1'b1;
    end
  end

  // The status is only taken while the core holds it steady.
  logic [10:0] status_shadow;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_shadow <= '0;
    end else if (valid_sync) begin
      status_shadow <= status;
    end
  end

  // DATA REGISTERS
  logic [31:0] dr;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CaptureDr) begin
      case (ir)
        InstrIdcode: dr <= Idcode;
        InstrStatus: dr <= {21'd0, status_shadow};
        default:     dr <= '0;
      endcase
    end else if (state == ShiftDr) begin
      case (ir)
        InstrIdcode: dr <= {tdi, dr[31:1]};
        InstrStatus: dr[10:0] <= {tdi, dr[10:1]};
        default:     dr[0] <= tdi;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == ShiftIr) begin
      tdo <= ir_shift[0];
    end else if (state == ShiftDr) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
