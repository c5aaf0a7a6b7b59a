`timescale 1ps/1ps

// Drives the routed netlist for an activity dump, either from a recorded testbench run or in scan shift.
module activity_tb;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cam_clk = 1'b0;
  logic [11:0] cam_d = '0;
  logic        cam_lval = 1'b0;
  logic        cam_fval = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // OUTPUT TOGGLES
  wire [10:0] outputs = {valve_clk, valve_data, valve_latch, spi_miso};
  bit counting = 0;
  int toggles [11];

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_toggle
    always @(outputs[bit_index]) if (counting) toggles[bit_index]++;
  end

  // WINDOW
  longint window_open = 0;
  longint window_close = 0;
  string dump = "activity.saif";
  bit dumping = 0;
  bit done = 0;

  task automatic report();
    string counts = "";
    for (int bit_index = 10; bit_index >= 0; bit_index--) counts = {counts, $sformatf(" %0d", toggles[bit_index])};
    $display("ACTIVITY window %0d %0d", window_open, window_close);
    $display("ACTIVITY toggles%s", counts);
  endtask

  // PLAYBACK
  // Each line of the file is a time in ps and the input pins in the order of record.sv, and the
  // last line gives the end of the recording.
  task automatic play(input string file, output bit ok);
    int handle, count;
    longint at;
    logic [25:0] pins;
    string word;
    ok = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ACTIVITY FAIL: cannot read %s", file);
      return;
    end
    forever begin
      count = $fscanf(handle, "%s", word);
      if (count != 1) begin
        $display("ACTIVITY FAIL: %s ends without an end line", file);
        break;
      end
      if (word == "end") begin
        count = $fscanf(handle, "%d", at);
        ok = count == 1 && at == window_close;
        if (!ok) $display("ACTIVITY FAIL: %s ends at %0d, not at %0d", file, at, window_close);
        break;
      end
      count = $sscanf(word, "%d", at);
      if (count != 1 || $fscanf(handle, "%h", pins) != 1) begin
        $display("ACTIVITY FAIL: unreadable line in %s at %s", file, word);
        break;
      end
      if (at > $time) #(at - $time);
      {clk, rst_n, cam_clk, cam_d, cam_lval, cam_fval, spi_sclk, spi_cs_n, spi_mosi, jtag_tck, jtag_tms,
       jtag_tdi, jtag_trst_n, test_mode, scan_en} = pins;
    end
    $fclose(handle);
  endtask

  // SHIFT
  // Every clock runs at the tester's 40 ns with the enables high, and cam_d[7:0] feed the chains with
  // random bits. The flops start from random values (+verilator+rand+reset+2), so every chain carries
  // a random pattern from the first cycle on.
  localparam longint SHIFT_PERIOD = 40000;
  localparam longint SHIFT_DRIVE = 10000;  // inputs change after the rising edge

  task automatic shift(input int cycles);
    {rst_n, jtag_trst_n, test_mode, scan_en} = 4'b1111;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {clk, cam_clk, jtag_tck} = 3'b111;
      #(SHIFT_DRIVE);
      cam_d[7:0] = 8'($urandom);
      #(SHIFT_PERIOD / 2 - SHIFT_DRIVE);
      {clk, cam_clk, jtag_tck} = 3'b000;
      #(SHIFT_PERIOD / 2);
    end
  endtask

  initial begin
    string stimulus;
    bit ok;
    int warm = 16;
    int cycles = 1000;
    void'($value$plusargs("window_dump=%s", dump));
    if ($value$plusargs("stimulus=%s", stimulus)) begin
      if ($value$plusargs("window_open=%d", window_open) && $value$plusargs("window_close=%d", window_close)) begin
        play(stimulus, ok);
        if (!ok) done = 1;
      end else begin
        $display("ACTIVITY FAIL: no +window_open or +window_close");
        done = 1;
      end
    end else begin
      void'($value$plusargs("shift_cycles=%d", cycles));
      window_open = warm * SHIFT_PERIOD;
      window_close = (warm + cycles) * SHIFT_PERIOD;
      shift(warm + cycles);
    end
  end

  initial begin
    #1;
    wait (window_close > 0);
    #(window_open - $time);
    counting = 1;
    dumping = 1;
    #(window_close - $time);
    counting = 0;
    report();
    done = 1;
  end

  // The dump calls and $finish each get a process of their own, because the simulator
  // build stops with an internal error (V3Localize) when they share one.
  always @(posedge dumping) begin
    $dumpfile(dump);
    $dumpvars(0, dut);
  end

  always @(posedge done) $finish;

endmodule
