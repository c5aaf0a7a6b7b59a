`timescale 1ps/1ps

// Runs the chip testbench and writes every change of the chip inputs up to the end of the activity window.
module power_record;

  sorter_tb sorter_tb ();

  wire [25:0] pins = {sorter_tb.clk, sorter_tb.rst_n, sorter_tb.cam_clk, sorter_tb.cam_d,
                      sorter_tb.cam_lval, sorter_tb.cam_fval, sorter_tb.spi_sclk, sorter_tb.spi_cs_n,
                      sorter_tb.spi_mosi, sorter_tb.jtag_tck, sorter_tb.jtag_tms, sorter_tb.jtag_tdi,
                      sorter_tb.jtag_trst_n, sorter_tb.test_mode, sorter_tb.scan_en};
  wire [10:0] outputs = {sorter_tb.valve_clk, sorter_tb.valve_data, sorter_tb.valve_latch,
                         sorter_tb.spi_miso};

  string phase = "";
  string file = "stimulus.txt";
  string counts = "";
  int skip = 1;
  int handle = 0;
  longint opened, closed;

  initial begin
    if (!$value$plusargs("window_phase=%s", phase)) begin
      $display("RECORD FAIL: no +window_phase");
      $finish;
    end
    void'($value$plusargs("window_skip=%d", skip));
    void'($value$plusargs("stimulus=%s", file));
    handle = $fopen(file, "w");
    if (handle == 0) begin
      $display("RECORD FAIL: cannot write %s", file);
      $finish;
    end
    $fwrite(handle, "%0d %h\n", $time, pins);
  end

  always @(pins) if (handle != 0) $fwrite(handle, "%0d %h\n", $time, pins);

  // OUTPUT TOGGLES
  bit counting = 0;
  int toggles [11];

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_toggle
    always @(outputs[bit_index]) if (counting) toggles[bit_index]++;
  end

  // WINDOW
  // One line period of the phase, from a rise of cam_lval to the next, after skipping the first lines.
  // Lines follow each other closely there, so the window holds one line and its gap.
  initial begin
    while (sorter_tb.phase_name != phase) #100000;
    repeat (skip) @(posedge sorter_tb.cam_lval);
    @(posedge sorter_tb.cam_lval);
    opened = $time;
    counting = 1;
    @(posedge sorter_tb.cam_lval);
    closed = $time;
    counting = 0;
    for (int bit_index = 10; bit_index >= 0; bit_index--) counts = {counts, $sformatf(" %0d", toggles[bit_index])};
    $fwrite(handle, "end %0d\n", closed);
    $fclose(handle);
    $display("RECORD window %0d %0d", opened, closed);
    $display("RECORD toggles%s", counts);
    $display("RECORD bench errors %0d", sorter_tb.errors);
    $finish;
  end

endmodule
