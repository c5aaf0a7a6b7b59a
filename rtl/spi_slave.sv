// SPI mode 0 slave, oversampled in the clk domain, driving the register bus.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic [6:0]  addr,
  output logic [15:0] wdata,
  output logic        we,
  output logic        re,
  output logic        rd_done,
  input  logic [15:0] rdata
);

  // INPUT SYNCHRONIZERS
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  sync_bit u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sclk),
    .q     (sclk_sync)
  );

  // The reset leaves this chain alone, so that it reads the pin in reset too
  // instead of a select that the master never gave.
  sync_bit u_sync_cs_n (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cs_n),
    .q     (cs_n_sync)
  );

  sync_bit u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mosi),
    .q     (mosi_sync)
  );

  // SELECT
  // A transaction is taken only from a fall of spi_cs_n seen after the reset.
  // One that began before the release is ignored until spi_cs_n has been high.
  logic armed;
  logic selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_sync) begin
      armed <= 1'b1;
    end
  end

  assign selected = armed & ~cs_n_sync;

  // EDGES
  logic sclk_last;
  logic rise;
  logic fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  assign rise = selected & sclk_sync & ~sclk_last;
  assign fall = selected & ~sclk_sync & sclk_last;

  // SHIFT AND WORD COUNT
  logic [14:0] shift_in;
  logic [3:0]  bit_count;
  logic        command_done;
  logic        reading;
  logic        word_end;
  logic        byte_end;
  logic [15:0] word_in;

  assign word_in  = {shift_in, mosi_sync};
  assign byte_end = rise & ~command_done & (bit_count == 4'd7);
  assign word_end = rise & command_done & (bit_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in     <= '0;
      bit_count    <= '0;
      command_done <= 1'b0;
      reading      <= 1'b0;
      addr         <= '0;
    end else if (!selected) begin
      bit_count    <= '0;
      command_done <= 1'b0;
      reading      <= 1'b0;
    end else if (rise) begin
      shift_in <= word_in[14:0];
      if (byte_end) begin
        bit_count    <= '0;
        command_done <= 1'b1;
        reading      <= ~word_in[7];
        addr         <= word_in[6:0];
      end else begin
        bit_count <= bit_count + 4'd1;
      end
    end
  end

  // REGISTER BUS
  // The read for the next word is made at the end of the previous one, before the
  // master has shown that it wants it, so rd_done marks a word that was really sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we      <= 1'b0;
      re      <= 1'b0;
      rd_done <= 1'b0;
      wdata   <= '0;
    end else begin
      we      <= word_end & ~reading;
      re      <= (byte_end & ~word_in[7]) | (word_end & reading);
      rd_done <= word_end & reading;
      if (word_end & ~reading) begin
        wdata <= word_in;
      end
    end
  end

  // MISO
  logic        load;
  logic [15:0] shift_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load      <= 1'b0;
      shift_out <= '0;
      miso      <= 1'b0;
    end else begin
      load <= re;
      if (!selected) begin
        miso <= 1'b0;
      end else if (fall & reading) begin
        miso      <= shift_out[15];
        shift_out <= {shift_out[14:0], 1'b0};
      end else if (load) begin
        shift_out <= rdata;
      end
    end
  end

endmodule
