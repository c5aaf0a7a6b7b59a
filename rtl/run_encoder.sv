// Run encoder that turns the class stream of one view into runs and line descriptors.
module run_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [10:0] in_x,
  input  logic        in_first,
  input  logic [1:0]  in_class,
  input  logic [23:0] line_time,
  output logic        run_valid,
  output logic [7:0]  run_index,
  output logic [10:0] run_x_start,
  output logic [10:0] run_x_end,
  output logic [7:0]  run_rejects,
  output logic [23:0] run_time,
  output logic        desc_valid,
  output logic [8:0]  desc_count,
  output logic        run_dropped,
  output logic        busy
);

  logic        pixel;
  logic        line_end;
  logic        frame_end;
  logic        object_pixel;
  logic        run_end;
  logic        run_keep;

  logic        in_run;
  logic        in_line;
  logic [8:0]  count;
  logic [10:0] x_start;
  logic [10:0] x_last;
  logic [7:0]  rejects;

  assign pixel        = in_valid && in_kind == 2'd0;
  assign line_end     = in_valid && in_kind == 2'd1;
  assign frame_end    = in_valid && in_kind == 2'd2;
  assign object_pixel = pixel && in_class != 2'd0;

  // A run ends at background or at the end of the line. Runs past the 256th are dropped.
  assign run_end  = in_run && ((pixel && in_class == 2'd0) || line_end);
  assign run_keep = !count[8];

  // RUN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run   <= 1'b0;
      in_line  <= 1'b0;
      count    <= 9'd0;
      x_start  <= 11'd0;
      x_last   <= 11'd0;
      rejects  <= 8'd0;
      run_time <= 24'd0;
    end else begin
      if (object_pixel) begin
        in_run <= 1'b1;
        x_last <= in_x;
        if (in_run) begin
          rejects <= rejects + {7'd0, in_class[1] && rejects != 8'hff};
        end else begin
          x_start <= in_x;
          rejects <= {7'd0, in_class[1]};
        end
      end else if (pixel) begin
        in_run <= 1'b0;
      end
      if (pixel && in_first) begin
        in_line  <= 1'b1;
        run_time <= line_time;
      end
      if (run_end && run_keep) begin
        count <= count + 9'd1;
      end
      if (line_end || frame_end) begin
        in_run  <= 1'b0;
        in_line <= 1'b0;
        count   <= 9'd0;
      end
    end
  end

  // RUNS AND DESCRIPTORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_dropped <= 1'b0;
      desc_valid  <= 1'b0;
    end else begin
      run_valid   <= run_end && run_keep;
      run_dropped <= run_end && !run_keep;
      desc_valid  <= line_end || frame_end;
    end
  end

  always_ff @(posedge clk) begin
    run_index   <= count[7:0];
    desc_count  <= count + {8'd0, run_end && run_keep};
  end

  // The run registers change at the next non-background pixel at the
  // earliest, so they still hold the run while run_valid is high.
  assign run_x_start = x_start;
  assign run_x_end   = x_last;
  assign run_rejects = rejects;

  assign busy = in_line || in_run || run_valid || desc_valid;

endmodule
