// Camera port capture on both edges of cam_clk, one FIFO word per pixel or marker.
module cam_capture (
  input  logic        cam_clk,
  input  logic        rst_n,
  input  logic [11:0] cam_d,
  input  logic        cam_lval,
  input  logic        cam_fval,
  output logic        wr_valid,
  output logic [25:0] wr_word
);

  // FALLING EDGE: R and G[7:4]
  logic [11:0] first_half;

  always_ff @(negedge cam_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= cam_d;
    end
  end

  // RISING EDGE: G[3:0], B and the qualifiers
  // lval resets high, so a low lval is only seen once it has really been captured.
  logic [11:0] pixel_high;
  logic [11:0] pixel_low;
  logic        lval;
  logic        fval;

  always_ff @(posedge cam_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_high <= '0;
      pixel_low  <= '0;
      lval       <= 1'b1;
      fval       <= 1'b0;
    end else begin
      pixel_high <= first_half;
      pixel_low  <= cam_d;
      lval       <= cam_lval;
      fval       <= cam_fval;
    end
  end

  // LINE AND FRAME TRACKING
  logic in_line;
  logic armed;
  logic line_open;
  logic fval_last;
  logic eof_pending;
  logic fval_fall;
  logic send_pixel;
  logic send_eol;
  logic send_eof;

  assign in_line    = lval & fval;
  assign fval_fall  = fval_last & ~fval;
  assign send_pixel = in_line & (line_open | armed);
  assign send_eol   = ~in_line & line_open;
  assign send_eof   = ~send_pixel & ~send_eol & (eof_pending | fval_fall);

  // A line already under way at the release is skipped, because armed waits for lval low.
  always_ff @(posedge cam_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      line_open   <= 1'b0;
      fval_last   <= 1'b0;
      eof_pending <= 1'b0;
    end else begin
      if (!lval) begin
        armed <= 1'b1;
      end
      if (send_pixel) begin
        line_open <= 1'b1;
      end else if (send_eol) begin
        line_open <= 1'b0;
      end
      fval_last   <= fval;
      eof_pending <= (eof_pending | fval_fall) & ~send_eof;
    end
  end

  // FIFO WORD
  always_comb begin
    wr_valid = send_pixel | send_eol | send_eof;
    if (send_pixel) begin
      wr_word = {1'b0, ~line_open, pixel_high, pixel_low};
    end else begin
      wr_word = {1'b1, send_eof, 24'd0};
    end
  end

endmodule
