`timescale 1ns/1ps

module reset_x_tb;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cam_clk = 1'b0;
  logic [11:0] cam_d = '0;
  logic cam_lval = 1'b0;
  logic cam_fval = 1'b0;
  wire valve_clk;
  wire [7:0] valve_data;
  wire valve_latch;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  logic jtag_trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  sorter_chip dut (
    .clk(clk), .rst_n(rst_n),
    .cam_clk(cam_clk), .cam_d(cam_d), .cam_lval(cam_lval), .cam_fval(cam_fval),
    .valve_clk(valve_clk), .valve_data(valve_data), .valve_latch(valve_latch),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n), .test_mode(test_mode), .scan_en(scan_en)
  );

  // CLOCKS
  initial forever #4.255 clk = ~clk;
  initial forever #10.0 cam_clk = ~cam_clk;
  initial forever #50.0 jtag_tck = ~jtag_tck;

  // SETTINGS
  localparam realtime ResetStart = 1.0;
  localparam realtime ResetLength = 100.0;    // minimum of rst_n and jtag_trst_n
  localparam realtime ResetEnd = ResetStart + ResetLength;

  // Core outputs are judged from 0.5 us after the release. The clk domain leaves reset
  // 2 cycles after rst_n rises and hold 2 cycles later, and the valve frame in progress
  // (36 cycles, 0.31 us) must end before a frame starts from the reset state.
  localparam realtime CoreSettle = 500.0;

  localparam int Outputs = 5;
  localparam int ValveClk = 0;
  localparam int ValveData = 1;
  localparam int ValveLatch = 2;
  localparam int SpiMiso = 3;
  localparam int JtagTdo = 4;

  string tap_reset = "trst";
  realtime run_after = 4000.0;
  realtime check_from [Outputs];
  realtime first_known [Outputs];
  realtime first_bad [Outputs];
  int bad_count [Outputs];
  logic [7:0] bad_value [Outputs];
  int tms_high_edges = 0;
  bit tap_reset_done = 1'b0;
  int checks = 0;

  function automatic string output_name(int index);
    case (index)
      ValveClk:   return "valve_clk";
      ValveData:  return "valve_data";
      ValveLatch: return "valve_latch";
      SpiMiso:    return "spi_miso";
      default:    return "jtag_tdo";
    endcase
  endfunction

  function automatic logic [7:0] output_value(int index);
    case (index)
      ValveClk:   return {7'd0, valve_clk};
      ValveData:  return valve_data;
      ValveLatch: return {7'd0, valve_latch};
      SpiMiso:    return {7'd0, spi_miso};
      default:    return {7'd0, jtag_tdo};
    endcase
  endfunction

  // Icarus gives a wrong $isunknown on a function result, so the value is copied first.
  function automatic bit is_known(int index);
    logic [7:0] value;

    value = output_value(index);
    return !$isunknown(value);
  endfunction

  function automatic string value_text(int index, logic [7:0] value);
    if (index == ValveData) begin
      return $sformatf("%b", value);
    end
    return $sformatf("%b", value[0]);
  endfunction

  function automatic string time_text(realtime at);
    if (at < 0.0) begin
      return "never";
    end
    return $sformatf("%0.1f ns", at);
  endfunction

  // FIRST KNOWN TIMES
  always @(valve_clk or valve_data or valve_latch or spi_miso or jtag_tdo) begin
    for (int index = 0; index < Outputs; index++) begin
      if (first_known[index] < 0.0 && is_known(index)) begin
        first_known[index] = $realtime;
      end
    end
  end

  // CHECKS AT EVERY EDGE
  task automatic check_outputs();
    bit checked = 1'b0;

    for (int index = 0; index < Outputs; index++) begin
      if (check_from[index] >= 0.0 && $realtime >= check_from[index]) begin
        checked = 1'b1;
        if (!is_known(index)) begin
          if (bad_count[index] == 0) begin
            first_bad[index] = $realtime;
            bad_value[index] = output_value(index);
          end
          bad_count[index]++;
        end
      end
    end
    if (checked) begin
      checks++;
    end
  endtask

  always @(clk) check_outputs();
  always @(cam_clk) check_outputs();
  always @(jtag_tck) check_outputs();

  // TAP RESET BY TMS
  // Without TRST the TAP is in Test-Logic-Reset after five rising TCK edges with TMS high.
  // TDO is then judged from the falling edge that follows.
  always @(posedge jtag_tck) begin
    if (jtag_tms === 1'b1) begin
      tms_high_edges++;
    end else begin
      tms_high_edges = 0;
    end
    if (tms_high_edges == 5 && !tap_reset_done) begin
      tap_reset_done = 1'b1;
      if (tap_reset == "tms") begin
        @(negedge jtag_tck);
        #1.0 check_from[JtagTdo] = $realtime;
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("tap_reset=%s", tap_reset));
    void'($value$plusargs("run_after_ns=%f", run_after));
    if (tap_reset != "trst" && tap_reset != "tms") begin
      $display("ERROR unknown +tap_reset=%s, use trst or tms", tap_reset);
      $fatal(1);
    end
    for (int index = 0; index < Outputs; index++) begin
      check_from[index] = ResetEnd + CoreSettle;
      first_known[index] = -1.0;
      first_bad[index] = -1.0;
      bad_count[index] = 0;
    end
    if (tap_reset == "tms") begin
      check_from[JtagTdo] = -1.0;
    end

    #(ResetStart);
    rst_n = 1'b0;
    if (tap_reset == "trst") begin
      jtag_trst_n = 1'b0;
    end
    #(ResetLength);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(run_after);

    report();
  end

  // REPORT
  task automatic report();
    int failures = 0;

    $display("reset_x: TAP reset by %s, rst_n low from %0.1f to %0.1f ns, end at %0.1f ns",
             tap_reset, ResetStart, ResetEnd, $realtime);
    $display("%-12s %14s %14s  %s", "output", "first known", "checked from", "result");
    for (int index = 0; index < Outputs; index++) begin
      string known_text;
      string from_text;

      known_text = time_text(first_known[index]);
      from_text = time_text(check_from[index]);
      if (check_from[index] < 0.0) begin
        failures++;
        $display("%-12s %14s %14s  FAIL the TAP was never reset", output_name(index),
                 known_text, from_text);
      end else if (bad_count[index] != 0) begin
        failures++;
        $display("%-12s %14s %14s  FAIL unknown at %0d edges, first at %0.1f ns (%s)",
                 output_name(index), known_text, from_text, bad_count[index],
                 first_bad[index], value_text(index, bad_value[index]));
      end else begin
        $display("%-12s %14s %14s  ok", output_name(index), known_text, from_text);
      end
    end
    if (checks == 0) begin
      failures++;
      $display("FAIL no clock edge was checked");
    end

    if (failures == 0) begin
      $display("RESULT PASS %0d edges checked", checks);
      $finish;
    end else begin
      $display("RESULT FAIL %0d outputs unknown after reset", failures);
      $fatal(1);
    end
  endtask

endmodule
