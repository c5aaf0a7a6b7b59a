// Core side of the BIST handshake and the March C- sequencer for the eight macros.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // handshake with the TAP
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        status_valid,
  output logic [10:0] status,

  // core state
  input  logic        sort_en,
  input  logic        ready,
  input  logic        active,
  output logic        ran,

  // command bus to the collars
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [7:0]  bist_fail
);

  typedef enum logic [2:0] {
    Hold     = 3'd0,
    Idle     = 3'd1,
    EnableOn = 3'd2,
    Settle   = 3'd3,
    March    = 3'd4,
    Drain    = 3'd5,
    Disable  = 3'd6
  } state_t;

  typedef enum logic [1:0] {
    ChangeNone   = 2'd0,
    ChangeStart  = 2'd1,
    ChangeRefuse = 2'd2,
    ChangeFinish = 2'd3
  } change_t;

  localparam logic [7:0] DrainCycles = 8'd8;

  state_t state;

  // REQUEST
  logic       req_sync;
  logic [1:0] settle;
  logic       seen_low;
  logic       pending;
  logic       pending_fresh;
  logic       new_req;

  sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_sync)
  );

  assign new_req = req_sync & ~bist_ack;

  // The synchronizer reads 0 for two cycles after reset, so seen_low waits for it to fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack      <= 1'b0;
      settle        <= '0;
      seen_low      <= 1'b0;
      pending       <= 1'b0;
      pending_fresh <= 1'b0;
    end else begin
      bist_ack <= req_sync;
      settle   <= {settle[0], 1'b1};
      if (settle[1] && !req_sync) begin
        seen_low <= 1'b1;
      end
      if (new_req) begin
        pending       <= 1'b1;
        pending_fresh <= seen_low;
      end else if (state == Idle) begin
        pending <= 1'b0;
      end
    end
  end

  // SEQUENCER
  change_t    change;
  logic [7:0] count;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic [7:0] fail_seen;
  logic       accept;
  logic       op_write;
  logic       op_data;
  logic       two_ops;
  logic       down;
  logic       element_end;

  assign accept      = pending_fresh & ~sort_en & ready & ~active;
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign down        = element == 3'd3 || element == 3'd4;
  assign op_write    = element == 3'd0 || phase;
  assign op_data     = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = (!two_ops || phase) && (down ? address == 9'd0 : address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= Hold;
      change       <= ChangeNone;
      count        <= 8'hFF;
      status_valid <= 1'b0;
      status       <= '0;
      ran          <= 1'b0;
      element      <= '0;
      phase        <= 1'b0;
      address      <= '0;
      fail_seen    <= '0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      case (state)

        // Status changes only while the valid flag is low, after the TAP has let go of it.
        Hold: begin
          count <= count - 8'd1;
          if (count == 8'd0) begin
            status_valid <= 1'b1;
            case (change)
              ChangeStart: begin
                status <= 11'b000_0000_0001;
                state  <= EnableOn;
              end
              ChangeRefuse: begin
                status[2] <= 1'b1;
                state     <= Idle;
              end
              ChangeFinish: begin
                status <= {fail_seen, 3'b010};
                state  <= Idle;
              end
              default: begin
                state <= Idle;
              end
            endcase
          end
        end

        Idle: begin
          if (pending) begin
            status_valid <= 1'b0;
            count        <= 8'hFF;
            state        <= Hold;
            if (accept) begin
              change <= ChangeStart;
              ran    <= 1'b1;
            end else begin
              change <= ChangeRefuse;
            end
          end
        end

        // bist_men stays low for a cycle on each side of a change of bist_en.
        EnableOn: begin
          bist_en    <= 1'b1;
          bist_clear <= 1'b1;
          element    <= '0;
          phase      <= 1'b0;
          address    <= '0;
          state      <= Settle;
        end

        Settle: begin
          bist_clear <= 1'b0;
          state      <= March;
        end

        March: begin
          bist_men  <= 1'b1;
          bist_wen  <= op_write;
          bist_ren  <= ~op_write;
          bist_addr <= address;
          bist_data <= op_data;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
              if (element == 3'd5) begin
                count <= DrainCycles;
                state <= Drain;
              end
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        // The last compares land a few cycles after the last read.
        Drain: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          count    <= count - 8'd1;
          if (count == 8'd0) begin
            fail_seen <= bist_fail;
            state     <= Disable;
          end
        end

        default: begin
          bist_en      <= 1'b0;
          status_valid <= 1'b0;
          count        <= 8'hFF;
          change       <= ChangeFinish;
          state        <= Hold;
        end

      endcase
    end
  end

endmodule
