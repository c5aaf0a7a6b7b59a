`timescale 1ns/1ps

module sorter_tb;

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  logic cam_clk = 0;
  logic [11:0] cam_d = 0;
  logic cam_lval = 0;
  logic cam_fval = 0;
  wire valve_clk;
  wire [7:0] valve_data;
  wire valve_latch;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  logic jtag_tck = 0;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  wire jtag_tdo;
  logic jtag_trst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;

  sorter_chip dut (
    .clk(clk), .rst_n(rst_n),
    .cam_clk(cam_clk), .cam_d(cam_d), .cam_lval(cam_lval), .cam_fval(cam_fval),
    .valve_clk(valve_clk), .valve_data(valve_data), .valve_latch(valve_latch),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n), .test_mode(test_mode), .scan_en(scan_en)
  );

  // CLOCKS
  // The three clocks start at unrelated phases; none is a multiple of another.
  real clk_period = 8.51;
  string test_name = "workload";
  string fault_path = "";
  int expected_fail = 0;
  logic [31:0] pixels_begin = 0;
  bit latency_printed = 0;
  int cam_count = 0;
  real watchdog_us = 20000;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.51;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
  end

  initial begin
    #0.7;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  localparam real CAM_PERIOD_NS = 20.0;

  initial begin
    #3.3;
    forever #(CAM_PERIOD_NS / 2.0) cam_clk = ~cam_clk;
  end

  initial begin
    #41.7;
    forever #50.0 jtag_tck = ~jtag_tck;
  end

  `include "bench_io.svh"
  `include "bench_script.svh"

  // BIST STATUS
  localparam logic [3:0] IR_IDCODE = 4'h1, IR_MBIST_RUN = 4'h8, IR_MBIST_STATUS = 4'h9, IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1057C001;

  task automatic read_bist(output logic [10:0] status, output realtime capture);
    logic [31:0] result;
    dr_scan(11, 0, result, capture);
    status = result[10:0];
  endtask

  function automatic string bist_text(input logic [10:0] status);
    return $sformatf("busy %0d done %0d refused %0d fail 0x%02h", status[0], status[1], status[2], status[10:3]);
  endfunction

  task automatic check_idcode(input string when);
    logic [31:0] result;
    realtime capture;
    dr_scan(32, 32'h0, result, capture);
    if (result !== IDCODE) fail($sformatf("IDCODE reads 0x%08h %s", result, when));
  endtask

  // Polls MBIST_STATUS (already loaded) until mask bits show; returns the last status and its capture time.
  task automatic poll_bist(input logic [10:0] mask, input int limit, output logic [10:0] status,
                           output realtime capture, output bit busy_seen);
    busy_seen = 0;
    for (int poll = 0; poll < limit; poll++) begin
      read_bist(status, capture);
      if (status[0] === 1'b1) busy_seen = 1;
      if ((status & mask) == mask) return;
    end
    fail($sformatf("MBIST_STATUS shows %s after %0d reads", bist_text(status), limit));
  endtask

  task automatic bist_expect_refused(input bit done_before);
    logic [10:0] status;
    realtime update, capture;
    logic [3:0] captured;
    bit busy_seen;
    ir_scan(IR_MBIST_RUN, captured, update);
    ir_load(IR_MBIST_STATUS);
    poll_bist(11'b100, 40, status, capture, busy_seen);
    if (busy_seen || status[0] || status[1] !== done_before || status[10:3] != 0)
      fail($sformatf("a refused BIST request left %s", bist_text(status)));
  endtask

  // An accepted run: bist_cycles counts from the Update-IR of MBIST_RUN to the first capture with done.
  // A second request during the run is acknowledged after it and refused.
  task automatic bist_run(input bit table_write, input bit second_request);
    logic [10:0] status;
    realtime update, capture;
    logic [3:0] captured;
    logic [15:0] readback;
    realtime second_update;
    bit busy_seen;
    int cycles;
    ir_scan(IR_MBIST_RUN, captured, update);
    ir_load(IR_MBIST_STATUS);
    if (table_write) begin
      poll_bist(11'b001, 40, status, capture, busy_seen);
      spi_write(A_CT_ADDR, 16'h002A);
      for (int part = 0; part < 4; part++) spi_out[part] = 16'hFFFF;
      spi_transfer({1'b1, A_CT_DATA}, 4);
    end
    // The second request waits for the end of the run, and a third one in its handshake is ignored.
    if (second_request) begin
      if (!table_write) poll_bist(11'b001, 40, status, capture, busy_seen);
      ir_scan(IR_MBIST_RUN, captured, second_update);
      ir_scan(IR_MBIST_RUN, captured, second_update);
      ir_load(IR_MBIST_STATUS);
    end
    poll_bist(11'b010, 400, status, capture, busy_seen);
    cycles = int'(cycles_between(update, capture));
    $display("FIGURE bist_cycles %0d", cycles);
    $display("[%.1f ns] BIST done: %s", $realtime, bist_text(status));
    if (cycles >= 50000) fail($sformatf("the BIST run took %0d core cycles", cycles));
    if (!busy_seen && !table_write) fail("MBIST_STATUS never showed busy");
    if (second_request && !status[2]) begin
      repeat (3) if (!status[2]) read_bist(status, capture);
      if (!status[2] || !status[1]) fail($sformatf("a request during the run left %s", bist_text(status)));
    end
    if (status[0] || status[2] !== second_request) fail($sformatf("BIST ended with %s", bist_text(status)));
    if (status[10:3] != expected_fail[7:0])
      fail($sformatf("BIST fail bits 0x%02h, expected 0x%02h", status[10:3], expected_fail[7:0]));
    spi_read(A_STATUS, readback);
    if (readback[0] !== 1'b0) fail("STATUS.READY is 1 after a BIST run");
  endtask

  // RESETS
  task automatic pulse_reset(input realtime low_ns);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic pulse_trst(input realtime low_ns);
    jtag_trst_n = 0;
    #(low_ns);
    jtag_trst_n = 1;
  endtask

  // SPI ACROSS THE RELEASE
  localparam int SLOW_HALF_CYCLES = 5;
  bit miso_watch = 0;
  bit miso_seen = 0;
  always @(posedge clk) if (miso_watch && spi_miso !== 1'b0) miso_seen = 1;

  task automatic spi_slow_bit(input logic mosi);
    spi_mosi = mosi;
    repeat (SLOW_HALF_CYCLES) @(posedge clk);
    #1;
    spi_sclk = 1;
    repeat (SLOW_HALF_CYCLES) @(posedge clk);
    #1;
    spi_sclk = 0;
  endtask

  // spi_cs_n falls and the command byte is shifted during rst_n; rst_n rises after its last
  // fall of spi_sclk, and the transaction goes on with the words that follow in the script.
  task automatic spi_across_release(input int count);
    logic [7:0] command;
    logic [15:0] words [0:15];
    if (count > 16) fail($sformatf("%0d words after the release, the hook holds 16", count));
    command = script[script_pc][7:0];
    script_pc++;
    for (int word = 0; word < count && word < 16; word++) begin
      words[word] = script[script_pc][15:0];
      script_pc++;
    end
    while (spi_busy) @(posedge clk);
    spi_busy = 1;
    rst_n = 0;
    repeat (12) @(posedge clk);
    #1;
    miso_seen = 0;
    miso_watch = 1;
    spi_cs_n = 0;
    repeat (SLOW_HALF_CYCLES) @(posedge clk);
    for (int index = 7; index >= 0; index--) spi_slow_bit(command[index]);
    rst_n = 1;
    for (int word = 0; word < count && word < 16; word++)
      for (int index = 15; index >= 0; index--) spi_slow_bit(words[word][index]);
    spi_mosi = 0;
    repeat (SLOW_HALF_CYCLES) @(posedge clk);
    #1;
    spi_cs_n = 1;
    repeat (8) @(posedge clk);
    miso_watch = 0;
    spi_busy = 0;
    if (miso_seen) fail($sformatf("spi_miso rose in a transaction (command 0x%02h) that began during rst_n", command));
  endtask

  // First accesses after a reset: SPI in the first core cycle after the release, the first
  // camera line at the first cam_clk rise after the release, and a TAP access at the first TCK.
  task automatic first_accesses(input bit tap_too);
    logic [15:0] id;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        #1;
        spi_read(A_ID, id);
        if (id !== 16'h5C01) fail($sformatf("ID reads 0x%04h in the first transaction after reset", id));
      end
      begin
        if (cam_busy) fail("the camera is busy at a reset release");
        for (int index = 0; index < 64; index++) line_pixels[index] = 24'hFFFFFF;
        cam_busy = 1;
        cam_fval = 1;
        @(posedge cam_clk);
        @(posedge cam_clk);
        cam_send(64);
        cam_fval = 0;
      end
      if (tap_too) begin
        logic tdo;
        tap_step(0, 0, tdo);
        check_idcode("in the first access after TAP reset");
      end
    join
  endtask

  // HOOKS
  bit stop_pending = 0;
  int stop_depth = 0;

  task automatic hook(input int number, input logic [31:0] argument);
    logic [15:0] value;
    logic [10:0] status;
    logic [3:0] captured;
    logic [31:0] result;
    realtime update, capture;
    bit busy_seen;
    case (number)
      1: begin
        logic tdo;
        pulse_trst(100.0);
        tap_step(0, 0, tdo);
        check_idcode("after jtag_trst_n");
        ir_scan(IR_BYPASS, captured, update);
        if (captured !== 4'b0001) fail($sformatf("the instruction register captures %b", captured));
        dr_scan(8, 32'hB2, result, capture);
        if (result[7:0] !== 8'h64) fail($sformatf("BYPASS shifts 0xB2 out as 0x%02h", result[7:0]));
        ir_load(4'h3);
        dr_scan(8, 32'h5B, result, capture);
        if (result[7:0] !== 8'hB6) fail($sformatf("code 0x3 shifts 0x5B out as 0x%02h", result[7:0]));
        ir_load(IR_IDCODE);
        check_idcode("with IDCODE loaded");
        ir_load(IR_BYPASS);
        tap_reset_tms();
        check_idcode("after five TCK with TMS high");
        ir_load(IR_MBIST_STATUS);
        read_bist(status, capture);
        if (status !== 0) fail($sformatf("MBIST_STATUS after reset: %s", bist_text(status)));
      end
      2: bist_expect_refused(argument[0]);
      3: bist_run(argument[0], argument[1]);
      // The core cannot acknowledge during reset, so the second MBIST_RUN meets a handshake in progress.
      4: begin
        rst_n = 0;
        ir_scan(IR_MBIST_RUN, captured, update);
        ir_scan(IR_MBIST_RUN, captured, update);
        #(200.0);
        rst_n = 1;
        poll_status(0, 1, 50, "READY after a reset with a BIST request pending");
        ir_load(IR_MBIST_STATUS);
        poll_bist(11'b100, 40, status, capture, busy_seen);
        if (busy_seen || status[1] || status[10:3] != 0)
          fail($sformatf("a request pending across rst_n left %s", bist_text(status)));
      end
      5: begin
        wait_until(cam_launch_time + 4000.0);
        spi_write(A_CONTROL, 16'h0000);
        spi_read(A_STATUS, value);
        if (value[1] !== 1'b1) fail("STATUS.ACTIVE is 0 while a line is in progress");
        bist_expect_refused(argument[0]);
        if (!cam_busy) fail("the line ended before the BIST request was made");
      end
      10: begin
        if (cam_busy) wait_until(cam_launch_time + cam_count * 10.0);
        @(posedge cam_clk);
        #(real'(argument[31:16]));
        pulse_reset(real'(argument[15:0]));
        wait_camera();
      end
      11: begin
        rst_n = 0;
        #(50.0);
        spi_write(A_PRESCALE, 16'h0055);
        spi_read(A_ID, value);
        if (value !== 16'h0000) fail($sformatf("a read during reset returns 0x%04h", value));
        rst_n = 1;
      end
      12: begin
        pulse_reset(100.0);
        first_accesses(0);
      end
      13: begin
        logic tdo;
        fork
          ir_scan(IR_MBIST_RUN, captured, update);
          begin
            @(ir_update);
            #(real'(argument));
            pulse_trst(100.0);
          end
        join
        tap_step(0, 0, tdo);
        check_idcode("right after jtag_trst_n in a BIST handshake");
        ir_load(IR_MBIST_STATUS);
        read_bist(status, capture);
        if (status[0] || status[1]) begin
          poll_bist(11'b010, 400, status, capture, busy_seen);
          if (status[10:3] != 0 || status[2]) fail($sformatf("a run after jtag_trst_n ended with %s", bist_text(status)));
          $display("[%.1f ns] jtag_trst_n %0d ns after Update-IR: the run went on", $realtime, argument);
        end else begin
          repeat (4) begin
            wait_cycles(300);
            read_bist(status, capture);
            if (status !== 0) fail($sformatf("a dropped request left %s", bist_text(status)));
          end
          $display("[%.1f ns] jtag_trst_n %0d ns after Update-IR: no run", $realtime, argument);
        end
      end
      14: begin
        fork
          ir_scan(IR_MBIST_RUN, captured, update);
          begin
            @(ir_update);
            repeat (argument) @(posedge clk);
            #1;
            pulse_reset(100.0);
          end
        join
        poll_status(0, 1, 50, "READY after a reset in a BIST handshake");
        ir_load(IR_MBIST_STATUS);
        repeat (3) begin
          read_bist(status, capture);
          if (status[0] || status[1] || status[10:3] != 0)
            fail($sformatf("rst_n %0d cycles after Update-IR left %s", argument, bist_text(status)));
          wait_cycles(300);
        end
        $display("[%.1f ns] rst_n %0d cycles after Update-IR: refused %0d", $realtime, argument, status[2]);
      end
      15: begin
        fork
          pulse_reset(100.0);
          pulse_trst(100.0);
        join
        first_accesses(1);
      end
      // COUNT_CLEAR while both views count pixels; afterwards PIXELS holds only the pixels
      // classified since the clear. Each round moves the clear against the pixel stream.
      16: begin
        realtime cleared, sampled;
        real expected;
        logic [15:0] low;
        for (int round = 0; round < int'(argument); round++) begin
          #(round * 6.1);
          spi_write(A_CONTROL, 16'h0003);
          cleared = spi_word_end[0];
          spi_read(A_PIXELS_LO, low);
          sampled = spi_sample_time();
          spi_read(A_PIXELS_HI, value);
          expected = (sampled - cleared) / CAM_PERIOD_NS;
          if (!cam_busy) fail("the line ended before the counter clears did");
          if (value !== 16'h0000 || real'(low) < expected - 8.0 || real'(low) > expected + 8.0)
            fail($sformatf("PIXELS reads 0x%04h%04h %.0f ns after COUNT_CLEAR, expected about %.0f", value, low,
                           sampled - cleared, expected));
        end
      end
      // SORT_EN falls while the walk after the line just launched closes objects and inserts their
      // events into a full queue. The write runs beside the script, which launches that next line;
      // hook 18 waits for it. Each event made before the stop is queued or dropped, but one on its
      // way may meet the clear.
      17: begin
        stop_depth = int'(argument[7:0]);
        stop_pending = 1;
        fork
          begin
            wait_until(cam_launch_time + real'(argument[31:8]));
            spi_write(A_CONTROL, 16'h0000);
            stop_pending = 0;
          end
        join_none
      end
      18: begin
        logic [15:0] made;
        wait (!stop_pending);
        spi_read(A_REJECTED, made);
        spi_read(A_EVENTS_DROPPED, value);
        $display("[%.1f ns] sorting stopped after %0d events, %0d of them dropped", $realtime, made, value);
        if (int'(made) <= stop_depth)
          fail($sformatf("sorting stopped after only %0d events, before the queue was full", made));
        else if (int'(value) > int'(made) - stop_depth || int'(value) + 1 < int'(made) - stop_depth)
          fail($sformatf("EVENTS_DROPPED reads %0d after %0d events into a queue of %0d", value, made, stop_depth));
      end
      19: begin
        stop_final = argument[0];
        stop_cycle = stop_final ? stop_high : (stop_low + stop_high) / 2;
        stop_armed = 1;
      end
      // With the queue empty, REJECTED shows whether the event sought came before the stop. With
      // the queue full, every event before the one that meets the clear is turned away and counted.
      20: begin
        logic [15:0] made;
        int number, depth;
        number = int'(argument[7:0]);
        depth = int'(argument[15:8]);
        wait (!stop_writing);
        spi_read(A_REJECTED, made);
        if (!stop_final) begin
          if (int'(made) >= number) stop_high = stop_cycle;
          else stop_low = stop_cycle;
          $display("[%.1f ns] sorting stopped %0d cycles after the launch, %0d events before it", $realtime,
                   stop_cycle, made);
        end else begin
          spi_read(A_EVENTS_DROPPED, value);
          $display("[%.1f ns] sorting stopped %0d cycles after the launch, %0d events before it, %0d of them dropped",
                   $realtime, stop_cycle, made, value);
          if (stop_high - stop_low != 1)
            fail($sformatf("the stop search ended between cycles %0d and %0d", stop_low, stop_high));
          if (int'(made) != depth + number)
            fail($sformatf("%0d events came before the stop on cycle %0d, expected %0d", made, stop_cycle, depth + number));
          else if (int'(value) != number - 1)
            fail($sformatf("EVENTS_DROPPED reads %0d after %0d events into a queue of %0d, the last of which met the clear",
                           value, made, depth));
        end
      end
      21: spi_across_release(int'(argument));
      // rst_n of 120 ns while the March runs; the run stops and the core comes back READY.
      22: begin
        fork
          ir_scan(IR_MBIST_RUN, captured, update);
          begin
            @(ir_update);
            repeat (argument) @(posedge clk);
            #1;
            pulse_reset(120.0);
          end
        join
        poll_status(0, 1, 50, "READY after rst_n in a BIST run");
        ir_load(IR_MBIST_STATUS);
        begin
          int poll;
          for (poll = 0; poll < 40; poll++) begin
            read_bist(status, capture);
            if (status[0] !== 1'b1) break;
          end
          if (status[0] !== 1'b0 || status[10:3] != 0)
            fail($sformatf("rst_n %0d cycles into a BIST run left %s after %0d reads", argument, bist_text(status),
                           poll + 1));
        end
        $display("[%.1f ns] rst_n %0d cycles after Update-IR of an accepted run: %s", $realtime, argument,
                 bist_text(status));
      end
      // Sorting stops after the line just launched, and MBIST_RUN follows before the next line.
      // Update-IR comes on the tenth falling edge of TCK after the scan starts, so the scan starts
      // 9.5 TCK periods ahead of the middle of the window of argument[15:0] to argument[31:16]
      // core cycles after the end of the line.
      23: begin
        realtime line_end;
        real after;
        wait (!cam_sending);
        line_end = cam_end_edge;
        spi_write(A_CONTROL, 16'h0000);
        wait_until(line_end + (argument[15:0] + argument[31:16]) / 2.0 * clk_period - 950.0);
        ir_scan(IR_MBIST_RUN, captured, update);
        after = cycles_between(line_end, update);
        $display("[%.1f ns] MBIST_RUN %.0f core cycles after the end of the line", $realtime, after);
        if (after < real'(argument[15:0]) || after > real'(argument[31:16]))
          fail($sformatf("Update-IR of MBIST_RUN came %.0f core cycles after the end of the line", after));
      end
      // MBIST_STATUS holds exactly argument[10:0] over 1,200 core cycles, long enough for a
      // request just made to show busy.
      24: begin
        ir_load(IR_MBIST_STATUS);
        for (int poll = 0; poll < 4; poll++) begin
          read_bist(status, capture);
          if (status !== argument[10:0]) begin
            fail($sformatf("MBIST_STATUS shows %s, expected %s", bist_text(status), bist_text(argument[10:0])));
            break;
          end
          wait_cycles(300);
        end
      end
      // MBIST_RUN right after the fall of cam_fval; Update-IR must come within argument core cycles.
      25: begin
        real after;
        ir_scan(IR_MBIST_RUN, captured, update);
        after = cycles_between(fval_fall_time, update);
        $display("[%.1f ns] MBIST_RUN %.0f core cycles after the fall of cam_fval", $realtime, after);
        if (after > real'(argument))
          fail($sformatf("Update-IR of MBIST_RUN came %.0f core cycles after the fall of cam_fval", after));
      end
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // RUN
  function automatic int fail_bit(input string path);
    int view, macro;
    view = 0;
    macro = -1;
    for (int start = 0; start + 7 < path.len(); start++)
      if (path.substr(start, start + 7) == "u_view_b") view = 1;
    for (int start = 0; start + 3 < path.len(); start++) begin
      if (path.substr(start, start + 3) == "u_ct") macro = 0;
      if (path.substr(start, start + 3) == "u_ot") macro = 3;
    end
    for (int start = 0; start + 4 < path.len(); start++) begin
      if (path.substr(start, start + 4) == "u_lb0") macro = 1;
      if (path.substr(start, start + 4) == "u_lb1") macro = 2;
    end
    return macro < 0 ? -1 : 4 * view + macro;
  endfunction

  initial begin
    int bit_index;
    #0.1;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      bit_index = fail_bit(fault_path);
      if (bit_index < 0) fail($sformatf("+sram_fault=%s names no macro", fault_path));
      else expected_fail = 1 << bit_index;
    end
    #200.0;
    rst_n = 1;
    jtag_trst_n = 1;
    tap_idle(2);
    run_script(test_name == "bist_fault" ? "bist_fault" : test_name);
    if (latency_printed == 0 && test_name != "bist_fault")
      fail("the run printed no pixel latency");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %.0f us in %s", watchdog_us, phase_name);
    $finish;
  end

endmodule
