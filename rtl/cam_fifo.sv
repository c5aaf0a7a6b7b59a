// Sixteen-word flop FIFO from cam_clk to clk with Gray-coded pointers.
module cam_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [25:0] wr_word,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [25:0] rd_word
);

  logic [25:0] mem [16];

  // WRITE SIDE
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_wr;
  logic       full;
  logic       push;

  assign full        = wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]};
  assign push        = wr_valid & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        mem[i] <= '0;
      end
    end else if (push) begin
      mem[wr_bin[3:0]] <= wr_word;
    end
  end

  // POINTER CROSSINGS
  logic [4:0] wr_gray_rd;
  logic [4:0] rd_gray;

  for (genvar i = 0; i < 5; i++) begin : g_ptr_sync
    sync_bit u_wr_ptr (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_rd[i])
    );

    sync_bit u_rd_ptr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_wr[i])
    );
  end

  // READ SIDE
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic       empty;
  logic       pop;

  assign empty       = rd_gray == wr_gray_rd;
  assign pop         = ~empty & (rd_ready | ~rd_valid);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      rd_word  <= '0;
    end else begin
      rd_valid <= pop | (rd_valid & ~rd_ready);
      if (pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        rd_word <= mem[rd_bin[3:0]];
      end
    end
  end

endmodule
