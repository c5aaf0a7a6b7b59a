`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  // TESTER TIMING
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;   // inputs change after the rising edge
  localparam real STROBE = 34.0;  // outputs are sampled after the rising edge

  // PINS
  logic        clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        jtag_trst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] cam_d = '0;
  logic        cam_lval = 1'b0;
  logic        cam_fval = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         valve_clk;
  wire  [7:0]  valve_data;
  wire         valve_latch;
  wire         spi_miso;
  wire         jtag_tdo;

  sorter_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cam_clk     (cam_clk),
    .cam_d       (cam_d),
    .cam_lval    (cam_lval),
    .cam_fval    (cam_fval),
    .valve_clk   (valve_clk),
    .valve_data  (valve_data),
    .valve_latch (valve_latch),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // SHIFT
  int latency [CHAINS];
  int pattern = 256;
  int cycles = 0;
  logic [31:0] lfsr [CHAINS];
  logic driven [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int failed = 0;
  int value;

  initial begin
    void'($value$plusargs("pattern=%d", pattern));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("latency_%0d=%%d", k), value)) begin
        $display("FAIL chain %0d: no +latency_%0d", k, k);
        $finish;
      end
      latency[k] = value;
      if (latency[k] + pattern > cycles) cycles = latency[k] + pattern;
      lfsr[k] = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
      errors[k] = 0;
      unknown[k] = 0;
      compared[k] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL shift: %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {clk, cam_clk, jtag_tck} = 3'b111;
      #(DRIVE);
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = lfsr[k] ^ (lfsr[k] << 13);
        lfsr[k] = lfsr[k] ^ (lfsr[k] >> 17);
        lfsr[k] = lfsr[k] ^ (lfsr[k] << 5);
        driven[k][cycle] = lfsr[k][0];
        cam_d[k] = lfsr[k][0];
      end
      #(PERIOD / 2 - DRIVE);
      {clk, cam_clk, jtag_tck} = 3'b000;
      #(STROBE - PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= latency[k] && cycle < latency[k] + pattern) begin
          compared[k]++;
          if ($isunknown(valve_data[k])) unknown[k]++;
          else if (valve_data[k] !== driven[k][cycle - latency[k]]) errors[k]++;
        end
      end
      #(PERIOD - STROBE);
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] || unknown[k] || compared[k] != pattern) failed++;
      $display("%s chain %0d: latency %0d cycles, %0d of %0d bits compared, %0d wrong, %0d unknown",
               (errors[k] || unknown[k] || compared[k] != pattern) ? "FAIL" : "PASS",
               k, latency[k], compared[k], pattern, errors[k], unknown[k]);
    end
    $display("%s: %0d cycles shifted, %0d chains failed", failed ? "FAILED" : "PASSED", cycles, failed);
    $finish;
  end

endmodule
