`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_NS = 200.0;
  localparam int READY_WAIT = 1024;      // core cycles after reset, the object tables take 512
  localparam int CYCLE_LIMIT = 50000;    // core cycles from Update-IR to done
  localparam real WATCHDOG_NS = 600000.0;

  localparam logic [3:0] IR_MBIST_RUN = 4'h8, IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1057C001;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cam_clk = 1'b0;
  logic [11:0] cam_d = '0;
  logic        cam_lval = 1'b0;
  logic        cam_fval = 1'b0;
  wire         valve_clk;
  wire  [7:0]  valve_data;
  wire         valve_latch;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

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

  // CLOCKS
  // The camera clock stays low, so the camera domain is held in reset and no line starts.
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.0;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  longint core_cycles = 0;
  always @(posedge clk) core_cycles <= core_cycles + 1;

  // TAP
  longint update_cycle;
  longint capture_cycle;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #1.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Run-Test/Idle to Run-Test/Idle, the update taken at the TCK fall in Update-IR
  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1, 0, tdo);
    @(negedge jtag_tck);
    update_cycle = core_cycles;
    #1.0;
    jtag_tms = 0;
    @(posedge jtag_tck);
  endtask

  task automatic dr_scan(input int length, output logic [31:0] result);
    logic tdo;
    result = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    capture_cycle = core_cycles;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0, tdo);
      result[index] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // RESULTS
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  function automatic string status_text(input logic [10:0] status);
    return $sformatf("busy %b done %b refused %b fail %b", status[0], status[1], status[2], status[10:3]);
  endfunction

  function automatic string macro_name(input int index);
    case (index)
      0: return "u_view_a.u_ct";
      1: return "u_view_a.u_lb0";
      2: return "u_view_a.u_lb1";
      3: return "u_view_a.u_ot";
      4: return "u_view_b.u_ct";
      5: return "u_view_b.u_lb0";
      6: return "u_view_b.u_lb1";
      default: return "u_view_b.u_ot";
    endcase
  endfunction

  function automatic string macro_kind(input int index);
    string view;
    view = index < 4 ? "view A" : "view B";
    case (index % 4)
      0: return {view, " color table"};
      1: return {view, " line buffer 0"};
      2: return {view, " line buffer 1"};
      default: return {view, " object table"};
    endcase
  endfunction

  function automatic bit has_unknown(input logic [31:0] value);
    return ^value === 1'bx;
  endfunction

  // RUN
  initial begin
    logic [31:0] word;
    logic [10:0] status;
    logic [3:0] captured;
    logic tdo;
    bit busy_seen;
    int reads;
    longint cycles;
    longint release_cycle;

    busy_seen = 0;
    reads = 0;

    #(RESET_NS);
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    release_cycle = core_cycles;
    $display("reset released at %.1f ns", $realtime);

    // IDCODE is selected by the TAP reset, so a wrong value means the TAP does not work.
    tap_step(0, 0, tdo);
    dr_scan(32, word);
    if (has_unknown(word) || word !== IDCODE) fail($sformatf("IDCODE reads %h, expected %h", word, IDCODE));
    else $display("PASS IDCODE %h", word);

    wait (core_cycles >= release_cycle + READY_WAIT);

    ir_scan(IR_MBIST_RUN, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    $display("MBIST_RUN updated at core cycle %0d", update_cycle);
    ir_scan(IR_MBIST_STATUS, captured);

    // POLLING
    forever begin
      dr_scan(11, word);
      status = word[10:0];
      reads++;
      if (has_unknown({21'b0, status})) begin
        fail($sformatf("MBIST_STATUS has unknown bits: %s", status_text(status)));
        break;
      end
      if (status[0]) busy_seen = 1;
      if (status[2]) begin
        fail($sformatf("the BIST request was refused: %s", status_text(status)));
        break;
      end
      if (status[1]) break;
      if (capture_cycle - update_cycle > CYCLE_LIMIT) begin
        fail($sformatf("no done after %0d core cycles: %s", capture_cycle - update_cycle, status_text(status)));
        break;
      end
    end
    cycles = capture_cycle - update_cycle;
    $display("MBIST_STATUS after %0d reads: %s", reads, status_text(status));

    // VERDICT
    if (!has_unknown({21'b0, status}) && status[1] && !status[2]) begin
      $display("BIST cycles %0d (Update-IR to the first capture with done)", cycles);
      if (!busy_seen) fail("MBIST_STATUS never showed busy");
      if (status[0]) fail("busy is still set with done");
      for (int index = 0; index < 8; index++)
        if (status[3 + index]) fail($sformatf("macro %s, %s: fail bit %0d set", macro_name(index), macro_kind(index), 3 + index));
        else $display("PASS macro %s, %s", macro_name(index), macro_kind(index));
    end

    if (failures == 0) $display("PASSED: BIST on the netlist, 8 macros pass in %0d core cycles", cycles);
    else $display("FAILED: %0d failures", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog: no result after %.0f ns", WATCHDOG_NS);
    $display("FAILED: watchdog");
    $finish;
  end

endmodule
