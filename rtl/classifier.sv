// Pixel classifier that looks up each pixel's class in the color table of its view.
module classifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [23:0] in_rgb,
  input  logic [10:0] in_x,
  input  logic        in_first,
  input  logic        ct_wr_req,
  input  logic [8:0]  ct_wr_addr,
  input  logic [63:0] ct_wr_data,
  output logic        ct_wr_ack,
  output logic        ct_en,
  output logic        ct_we,
  output logic [8:0]  ct_addr,
  output logic [63:0] ct_wdata,
  input  logic [63:0] ct_rdata,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [10:0] out_x,
  output logic        out_first,
  output logic [1:0]  out_class,
  output logic        pixel_classified,
  output logic        latency_valid,
  output logic [3:0]  latency,
  output logic        busy
);

  logic        pixel_read;
  logic [8:0]  read_word;
  logic [4:0]  read_field;

  logic [2:0]  stage_valid;
  logic [1:0]  stage_kind [3];
  logic [10:0] stage_x [3];
  logic [2:0]  stage_first;
  logic [4:0]  stage_field [3];

  logic        timing;
  logic [3:0]  elapsed;

  // COLOR TABLE PORT
  // The upper 9 bits of the color index {R[7:3], G[7:3], B[7:4]} pick the word.
  assign pixel_read = in_valid && in_kind == 2'd0;
  assign read_word  = {in_rgb[23:19], in_rgb[15:12]};
  assign read_field = {in_rgb[11], in_rgb[7:4]};

  // WRITE REGISTER
  // A table write is taken into a register beside the table, so that the
  // register file's data and address cross the die in a cycle of their own.
  // It then takes a cycle without a read and waits while hold is high, so
  // that it is not lost. A write reaches the table one cycle later than it
  // would from the register file directly; tables are loaded with sorting
  // stopped.
  logic        wr_full;
  logic        wr_fire;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;

  assign ct_wr_ack = ct_wr_req && !wr_full;
  assign wr_fire   = wr_full && !pixel_read && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_full <= 1'b0;
    end else if (ct_wr_ack) begin
      wr_full <= 1'b1;
    end else if (wr_fire) begin
      wr_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ct_wr_ack) begin
      wr_addr <= ct_wr_addr;
      wr_data <= ct_wr_data;
    end
  end

  assign ct_en    = pixel_read || wr_fire;
  assign ct_we    = !pixel_read;
  assign ct_addr  = pixel_read ? read_word : wr_addr;
  assign ct_wdata = wr_data;

  // SIDEBAND PIPELINE
  // Stage 0 sits beside the table's request register, stage 2 beside its output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      stage_first <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        stage_kind[i] <= 2'd0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
      stage_first <= {stage_first[1:0], in_valid && in_first};
      stage_kind[0] <= in_kind;
      stage_kind[1] <= stage_kind[0];
      stage_kind[2] <= stage_kind[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_x[0]     <= in_x;
    stage_x[1]     <= stage_x[0];
    stage_x[2]     <= stage_x[1];
    stage_field[0] <= read_field;
    stage_field[1] <= stage_field[0];
    stage_field[2] <= stage_field[1];
  end

  // CLASS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind  <= 2'd0;
      out_first <= 1'b0;
      out_class <= 2'd0;
    end else begin
      out_valid <= stage_valid[2];
      out_kind  <= stage_kind[2];
      out_first <= stage_first[2];
      out_class <= stage_kind[2] == 2'd0 ? ct_rdata[2*stage_field[2] +: 2] : 2'd0;
    end
  end

  assign pixel_classified = out_valid && out_kind == 2'd0;

  always_ff @(posedge clk) begin
    out_x <= stage_x[2];
  end

  // FIRST-PIXEL LATENCY
  // The count is 1 at the edge after the FIFO output register takes the pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing        <= 1'b0;
      elapsed       <= 4'd0;
      latency_valid <= 1'b0;
      latency       <= 4'd0;
    end else begin
      latency_valid <= 1'b0;
      if (out_valid && out_first && out_kind == 2'd0 && timing) begin
        latency_valid <= 1'b1;
        latency       <= elapsed;
        timing        <= 1'b0;
      end
      if (pixel_read && in_first) begin
        timing  <= 1'b1;
        elapsed <= 4'd1;
      end else if (timing && elapsed != 4'd15) begin
        elapsed <= elapsed + 4'd1;
      end
    end
  end

  assign busy = |stage_valid || out_valid;

endmodule
