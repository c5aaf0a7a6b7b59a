// Splits the FIFO output register into the two view streams, line by line.
module pixel_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [25:0] in_word,
  input  logic        sorting,
  output logic        a_valid,
  output logic [1:0]  a_kind,
  output logic [10:0] a_x,
  output logic        a_first,
  output logic [23:0] a_rgb,
  output logic        b_valid,
  output logic [1:0]  b_kind,
  output logic [10:0] b_x,
  output logic        b_first,
  output logic [23:0] b_rgb,
  output logic        line_start,
  output logic        active,
  output logic        frame_open
);

  localparam logic [1:0] KindPixel = 2'd0;
  localparam logic [1:0] KindLine  = 2'd1;
  localparam logic [1:0] KindFrame = 2'd2;

  // WORD DECODE
  logic is_pixel;
  logic is_first;
  logic is_eol;
  logic is_eof;

  assign is_pixel = in_valid & ~in_word[25];
  assign is_first = is_pixel & in_word[24];
  assign is_eol   = in_valid & in_word[25] & ~in_word[24];
  assign is_eof   = in_valid & in_word[25] & in_word[24];

  // LINE STATE
  logic        line_on;
  logic        line_full;
  logic        frame_on;
  logic        next_b;
  logic [10:0] x;
  logic        start;
  logic        take;
  logic        send_eol;
  logic        send_eof;

  assign start    = is_first & sorting;
  assign take     = is_pixel & ~is_first & line_on & ~line_full;
  assign send_eol = is_eol & (line_on | frame_on);
  assign send_eof = is_eof & frame_on;

  // The first pixel of a line restarts the count even without an end of line before it.
  // A line discarded while the frame is open still ends the line in both views, so
  // that the objects of the line before it close there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_on   <= 1'b0;
      line_full <= 1'b0;
      frame_on  <= 1'b0;
      next_b    <= 1'b0;
      x         <= '0;
    end else begin
      if (is_first) begin
        line_on   <= sorting;
        line_full <= 1'b0;
        next_b    <= 1'b1;
        x         <= '0;
      end else if (take) begin
        next_b <= ~next_b;
        if (next_b) begin
          x <= x + 11'd1;
          if (&x) begin
            line_full <= 1'b1;
          end
        end
      end else if (send_eol) begin
        line_on <= 1'b0;
      end

      if (start) begin
        frame_on  <= 1'b1;
      end else if (send_eof) begin
        frame_on <= 1'b0;
      end
    end
  end

  // Each view registers the time of the line at this strobe beside its own run
  // encoder, so that no single driver carries the time across the die.
  assign line_start = start;
  assign active     = line_on;
  assign frame_open = frame_on;

  // VIEW STREAMS
  logic pixel_a;
  logic pixel_b;

  assign pixel_a = start | (take & ~next_b);
  assign pixel_b = take & next_b;

  always_comb begin
    a_valid = pixel_a | send_eol | send_eof;
    b_valid = pixel_b | send_eol | send_eof;
    if (send_eof) begin
      a_kind = KindFrame;
    end else if (send_eol) begin
      a_kind = KindLine;
    end else begin
      a_kind = KindPixel;
    end
    b_kind  = a_kind;
    a_x     = start ? 11'd0 : x;
    b_x     = x;
    a_first = start;
    b_first = pixel_b & (x == 11'd0);
    a_rgb   = in_word[25] ? 24'd0 : in_word[23:0];
    b_rgb   = a_rgb;
  end

endmodule
