// Control registers, counters and color table loading behind the SPI register bus.
module regs #(
  parameter int QUEUE_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic [6:0]  addr,
  input  logic [15:0] wdata,
  input  logic        we,
  input  logic        re,
  input  logic        rd_done,
  output logic [15:0] rdata,

  // parameters
  output logic        sort_en,
  output logic        ready,
  output logic        sorting,
  output logic [15:0] prescale,
  output logic [10:0] x_tol,
  output logic [15:0] win_min,
  output logic [15:0] win_max,
  output logic [15:0] nominal,
  output logic [15:0] ratio,
  output logic [8:0]  threshold,
  output logic [15:0] pulse_len,
  output logic [15:0] age_limit,

  // state of the units
  input  logic [23:0] now,
  input  logic        ready_a,
  input  logic        ready_b,
  input  logic        bist_ran,
  input  logic        active,
  input  logic        latency_valid,
  input  logic [3:0]  latency,
  input  logic [7:0]  queue_level,
  input  logic [7:0]  sight_level,

  // counter events
  input  logic        objects_a,
  input  logic        objects_b,
  input  logic        runs_dropped_a,
  input  logic        runs_dropped_b,
  input  logic        merges_dropped_a,
  input  logic        merges_dropped_b,
  input  logic        sightings_dropped,
  input  logic        sightings_aged,
  input  logic        unmatched_b,
  input  logic        paired,
  input  logic        rejected,
  input  logic        events_dropped,
  input  logic        events_fired,
  input  logic        pixel_a,
  input  logic        pixel_b,

  // color table writes
  output logic        ct_wr_req_a,
  output logic        ct_wr_req_b,
  output logic [8:0]  ct_wr_addr,
  output logic [63:0] ct_wr_data,
  input  logic        ct_wr_ack_a,
  input  logic        ct_wr_ack_b
);

  // ADDRESS MAP
  localparam logic [6:0] AddrId        = 7'h00;
  localparam logic [6:0] AddrConfig    = 7'h01;
  localparam logic [6:0] AddrControl   = 7'h02;
  localparam logic [6:0] AddrStatus    = 7'h03;
  localparam logic [6:0] AddrPrescale  = 7'h04;
  localparam logic [6:0] AddrTimeLo    = 7'h05;
  localparam logic [6:0] AddrTimeHi    = 7'h06;
  localparam logic [6:0] AddrCtAddr    = 7'h07;
  localparam logic [6:0] AddrCtData    = 7'h08;
  localparam logic [6:0] AddrXTol      = 7'h09;
  localparam logic [6:0] AddrWinMin    = 7'h0A;
  localparam logic [6:0] AddrWinMax    = 7'h0B;
  localparam logic [6:0] AddrNominal   = 7'h0C;
  localparam logic [6:0] AddrRatio     = 7'h0D;
  localparam logic [6:0] AddrThreshold = 7'h0E;
  localparam logic [6:0] AddrPulseLen  = 7'h0F;
  localparam logic [6:0] AddrAgeLimit  = 7'h10;
  localparam logic [6:0] AddrCounter   = 7'h11;
  localparam logic [6:0] AddrPixelsLo  = 7'h1E;
  localparam logic [6:0] AddrPixelsHi  = 7'h1F;
  localparam logic [6:0] AddrQueue     = 7'h20;
  localparam logic [6:0] AddrSight     = 7'h21;

  localparam int Counters = 13;

  logic write_control;
  logic count_clear;

  assign write_control = we & (addr == AddrControl);
  assign count_clear   = write_control & wdata[1];

  // PARAMETER REGISTERS
  logic [9:0] ct_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_en   <= 1'b0;
      prescale  <= 16'h0000;
      x_tol     <= 11'h000;
      win_min   <= 16'h0000;
      win_max   <= 16'h0000;
      nominal   <= 16'h0000;
      ratio     <= 16'h1000;
      threshold <= 9'h001;
      pulse_len <= 16'h0000;
      age_limit <= 16'hFFFF;
    end else if (we) begin
      case (addr)
        AddrControl:   sort_en   <= wdata[0];
        AddrPrescale:  prescale  <= wdata;
        AddrXTol:      x_tol     <= wdata[10:0];
        AddrWinMin:    win_min   <= wdata;
        AddrWinMax:    win_max   <= wdata;
        AddrNominal:   nominal   <= wdata;
        AddrRatio:     ratio     <= wdata;
        AddrThreshold: threshold <= wdata[8:0];
        AddrPulseLen:  pulse_len <= wdata;
        AddrAgeLimit:  age_limit <= wdata;
        default: ;
      endcase
    end
  end

  // STATUS
  logic [3:0] pix_latency;

  assign ready   = ready_a & ready_b & ~bist_ran;
  assign sorting = sort_en & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_latency <= '0;
    end else if (count_clear) begin
      pix_latency <= '0;
    end else if (latency_valid && latency > pix_latency) begin
      pix_latency <= latency;
    end
  end

  // COUNTERS
  logic [Counters-1:0] count_event;
  logic [15:0]         counter [Counters];

  assign count_event = {events_fired, events_dropped, rejected, paired, unmatched_b,
                        sightings_aged, sightings_dropped, merges_dropped_b,
                        merges_dropped_a, runs_dropped_b, runs_dropped_a, objects_b,
                        objects_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Counters; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < Counters; i++) begin
        if (count_clear) begin
          counter[i] <= '0;
        end else if (count_event[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  logic [31:0] pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels <= '0;
    end else if (count_clear) begin
      pixels <= '0;
    end else begin
      pixels <= pixels + {30'd0, pixel_a & pixel_b, pixel_a ^ pixel_b};
    end
  end

  // HIGH HALF LATCHES
  // A read is sampled one word ahead, so its latch takes effect only once the word is sent.
  logic [7:0]  time_pending;
  logic        time_pending_ok;
  logic [7:0]  time_high;
  logic [15:0] pixels_pending;
  logic        pixels_pending_ok;
  logic [15:0] pixels_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending      <= '0;
      time_pending_ok   <= 1'b0;
      time_high         <= '0;
      pixels_pending    <= '0;
      pixels_pending_ok <= 1'b0;
      pixels_high       <= '0;
    end else begin
      if (rd_done && time_pending_ok) begin
        time_high <= time_pending;
      end
      if (count_clear) begin
        pixels_high <= '0;
      end else if (rd_done && pixels_pending_ok) begin
        pixels_high <= pixels_pending;
      end
      if (re) begin
        time_pending      <= now[23:16];
        time_pending_ok   <= addr == AddrTimeLo;
        pixels_pending    <= pixels[31:16];
        pixels_pending_ok <= addr == AddrPixelsLo;
      end
      if (count_clear) begin
        pixels_pending_ok <= 1'b0;
      end
    end
  end

  // COLOR TABLE LOAD
  logic [1:0]  ct_part;
  logic        ct_req;
  logic        ct_view;
  logic        ct_commit;
  logic        ct_ack;

  assign ct_commit   = we & (addr == AddrCtData) & (ct_part == 2'd3);
  assign ct_ack      = ct_view ? ct_wr_ack_b : ct_wr_ack_a;
  assign ct_wr_req_a = ct_req & ~ct_view;
  assign ct_wr_req_b = ct_req & ct_view;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_addr    <= '0;
      ct_part    <= '0;
      ct_req     <= 1'b0;
      ct_view    <= 1'b0;
      ct_wr_addr <= '0;
      ct_wr_data <= '0;
    end else begin
      if (we && addr == AddrCtAddr) begin
        ct_addr <= wdata[9:0];
        ct_part <= '0;
      end else if (we && addr == AddrCtData) begin
        ct_part <= ct_part + 2'd1;
        case (ct_part)
          2'd0:    ct_wr_data[63:48] <= wdata;
          2'd1:    ct_wr_data[47:32] <= wdata;
          2'd2:    ct_wr_data[31:16] <= wdata;
          default: ct_wr_data[15:0]  <= wdata;
        endcase
        if (ct_commit) begin
          ct_addr[8:0] <= ct_addr[8:0] + 9'd1;
          ct_view      <= ct_addr[9];
          ct_wr_addr   <= ct_addr[8:0];
        end
      end

      // A BIST run destroys the tables, so loads are discarded from its start until rst_n.
      if (bist_ran) begin
        ct_req <= 1'b0;
      end else if (ct_commit) begin
        ct_req <= 1'b1;
      end else if (ct_ack) begin
        ct_req <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [15:0] read_map [128];

  always_comb begin
    read_map                = '{default: 16'h0000};
    read_map[AddrId]        = 16'h5C01;
    read_map[AddrConfig]    = 16'(QUEUE_DEPTH);
    read_map[AddrControl]   = {15'd0, sort_en};
    read_map[AddrStatus]    = {8'd0, pix_latency, 1'b0, sorting, active, ready};
    read_map[AddrPrescale]  = prescale;
    read_map[AddrTimeLo]    = now[15:0];
    read_map[AddrTimeHi]    = {8'd0, time_high};
    read_map[AddrCtAddr]    = {6'd0, ct_addr};
    read_map[AddrXTol]      = {5'd0, x_tol};
    read_map[AddrWinMin]    = win_min;
    read_map[AddrWinMax]    = win_max;
    read_map[AddrNominal]   = nominal;
    read_map[AddrRatio]     = ratio;
    read_map[AddrThreshold] = {7'd0, threshold};
    read_map[AddrPulseLen]  = pulse_len;
    read_map[AddrAgeLimit]  = age_limit;
    for (int i = 0; i < Counters; i++) begin
      read_map[AddrCounter + 7'(i)] = counter[i];
    end
    read_map[AddrPixelsLo]  = pixels[15:0];
    read_map[AddrPixelsHi]  = pixels_high;
    read_map[AddrQueue]     = {8'd0, queue_level};
    read_map[AddrSight]     = {8'd0, sight_level};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (re) begin
      rdata <= read_map[addr];
    end
  end

endmodule
