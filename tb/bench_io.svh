// ERRORS
int errors = 0;
string phase_name = "start";

// A failure is reported and the run goes on, so one run lists every mismatch; the run ends
// with BENCH FAIL.
task automatic fail(input string text);
  errors++;
  if (errors <= 200) $display("ERROR [%.1f ns, %s] %s", $realtime, phase_name, text);
endtask

// CORE CYCLE COUNT
longint cycle = 0;
realtime clk_rise_time = 0;
always @(posedge clk) begin
  cycle <= cycle + 1;
  clk_rise_time = $realtime;
end

function automatic real cycles_between(input realtime early, input realtime late);
  return (late - early) / clk_period;
endfunction

task automatic wait_cycles(input longint count);
  repeat (count) @(posedge clk);
endtask

// RESET TRACKING
// reset_acted goes high once rst_n has been low for ten core cycles; outputs are judged from then on.
bit reset_acted = 0;
realtime rst_rise_time = 0;
int rst_low_cycles = 0;
always @(posedge clk) begin
  if (!rst_n) rst_low_cycles <= rst_low_cycles + 1;
  else rst_low_cycles <= 0;
  if (rst_low_cycles >= 10) reset_acted <= 1;
end
always @(posedge rst_n) rst_rise_time = $realtime;

// first clk edge after the reset release
realtime clk_origin = 0;
always @(posedge rst_n) begin
  @(posedge clk);
  clk_origin = $realtime;
end

// SPI MASTER
localparam real SPI_HALF_NS = 52.0;
logic [15:0] spi_out [0:4095];
logic [15:0] spi_in [0:4095];
bit spi_busy = 0;
bit spi_writing = 0;
realtime spi_command_end = 0;
realtime spi_word_end [0:4095];

task automatic spi_bit(input logic mosi, output logic miso);
  spi_mosi = mosi;
  #(SPI_HALF_NS);
  spi_sclk = 1;
  miso = spi_miso;
  #(SPI_HALF_NS);
  spi_sclk = 0;
endtask

// One transaction: command, then words of 16 bits; cut > 0 stops the last word after cut bits.
task automatic spi_transfer(input logic [7:0] command, input int words, input int cut = 0);
  logic bit_in;
  while (spi_busy) @(posedge clk);
  spi_busy = 1;
  spi_writing = command[7];
  spi_cs_n = 0;
  #(SPI_HALF_NS);
  for (int index = 7; index >= 0; index--) begin
    spi_bit(command[index], bit_in);
    if (index == 0) spi_command_end = $realtime - SPI_HALF_NS;
  end
  for (int word = 0; word < words; word++) begin
    spi_in[word] = 0;
    for (int index = 15; index >= 0; index--) begin
      if (cut == 0 || word < words - 1 || 15 - index < cut) begin
        spi_bit(spi_out[word][index], bit_in);
        spi_in[word][index] = bit_in;
      end
    end
    spi_word_end[word] = $realtime - SPI_HALF_NS;
    if (command == CONTROL_WRITE && (cut == 0 || word < words - 1)) begin
      sort_written = spi_out[word][0];
      sort_change = spi_word_end[word];
    end
  end
  spi_mosi = 0;
  #(SPI_HALF_NS);
  spi_cs_n = 1;
  spi_writing = 0;
  #(3 * SPI_HALF_NS);
  spi_busy = 0;
endtask

// SORTING STATE
// SORT_EN as last written, and the 16th rising edge of spi_sclk of that word; rst_n clears it.
localparam logic [7:0] CONTROL_WRITE = 8'h82;
bit sort_written = 0;
realtime sort_change = 0;
always @(negedge rst_n) begin
  sort_written = 0;
  sort_change = $realtime;
end

task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
  spi_out[0] = data;
  spi_transfer({1'b1, address}, 1);
endtask

task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
  spi_out[0] = 0;
  spi_transfer({1'b0, address}, 1);
  data = spi_in[0];
endtask

// A read value is sampled 3 core cycles after the last rising edge of the command byte.
function automatic realtime spi_sample_time();
  return spi_command_end + 3 * clk_period;
endfunction

// miso is 0 outside a read
int cs_high_cycles = 0;
always @(posedge clk) begin
  if (spi_cs_n) cs_high_cycles <= cs_high_cycles + 1;
  else cs_high_cycles <= 0;
  if (reset_acted && spi_miso !== 1'b0 && (cs_high_cycles > 6 || (!rst_n && rst_low_cycles > 6)))
    fail("spi_miso is not 0 outside a read");
end
always @(negedge spi_sclk) if (reset_acted && spi_writing && spi_miso !== 1'b0) fail("spi_miso is not 0 during a write");

// JTAG MASTER
event ir_update;
realtime tck_rise_time = 0;
realtime tck_fall_time = 0;

task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
  @(negedge jtag_tck);
  tck_fall_time = $realtime;
  #1;
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  tck_rise_time = $realtime;
  tdo = jtag_tdo;
endtask

task automatic tap_idle(input int count);
  logic tdo;
  repeat (count) tap_step(0, 0, tdo);
endtask

task automatic tap_reset_tms();
  logic tdo;
  repeat (5) tap_step(1, 0, tdo);
  tap_step(0, 0, tdo);
endtask

// From Run-Test/Idle to Run-Test/Idle; update is the TCK fall in Update-IR.
task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured, output realtime update);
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
  update = $realtime;
  -> ir_update;
  #1;
  jtag_tms = 0;
  @(posedge jtag_tck);
endtask

task automatic ir_load(input logic [3:0] code);
  logic [3:0] captured;
  realtime update;
  ir_scan(code, captured, update);
endtask

// capture is the TCK rise that leaves Capture-DR
task automatic dr_scan(input int length, input logic [31:0] data, output logic [31:0] result, output realtime capture);
  logic tdo;
  result = 0;
  tap_step(1, 0, tdo);
  tap_step(0, 0, tdo);
  tap_step(0, 0, tdo);
  capture = tck_rise_time;
  for (int index = 0; index < length; index++) begin
    tap_step(index == length - 1, data[index], tdo);
    result[index] = tdo;
  end
  tap_step(1, 0, tdo);
  tap_step(0, 0, tdo);
endtask

// CAMERA
localparam real CAM_DELAY_NS = 1.5;
logic [23:0] line_pixels [0:8191];
bit cam_busy = 0;
bit cam_sending = 0;                 // cam_lval not yet dropped
int cam_serial = 0;
realtime cam_end_edge = 0;           // cam_clk rise that launched cam_lval low
realtime cam_launch_time = 0;
int cam_index = 0;
bit rate_on = 0;
realtime lval_high_ns = 0;
realtime lval_rise = 0;
realtime cam_rise_time = 0;
always @(posedge cam_clk) cam_rise_time = $realtime;

task automatic cam_send(input int count);
  int serial;
  serial = ++cam_serial;
  cam_sending = 1;
  cam_launch_time = $realtime;
  for (int index = 0; index < count; index++) begin
    cam_index = index;
    #(CAM_DELAY_NS);
    cam_d = line_pixels[index][23:12];
    cam_lval = 1;
    @(negedge cam_clk);
    #(CAM_DELAY_NS);
    cam_d = line_pixels[index][11:0];
    @(posedge cam_clk);
  end
  #(CAM_DELAY_NS);
  cam_lval = 0;
  cam_d = 0;
  cam_index = count;
  cam_end_edge = $realtime - CAM_DELAY_NS;
  cam_sending = 0;
  repeat (3) @(posedge cam_clk);
  // A line sent after a short gap may have started by now, and cam_busy is then its own.
  if (serial == cam_serial) cam_busy = 0;
endtask

realtime fval_fall_time = -1.0e9;
always @(negedge cam_fval) fval_fall_time = $realtime;
always @(posedge cam_fval)
  if ($realtime - fval_fall_time < 50000.0)
    fail($sformatf("cam_fval low for only %.0f ns between frames", $realtime - fval_fall_time));

always @(cam_lval) begin
  if (cam_lval) lval_rise = $realtime;
  else if (rate_on) lval_high_ns += $realtime - lval_rise;
end

// VALVES
// A frame is committed at its latch; its time is that of its first data period, less the
// cycle that the driver needs to launch the data and the cycle that samples the states.
bit valves_armed = 0;
int valve_period = -1;
logic [63:0] frame_state = 0;
logic [63:0] valve_now = 0;
realtime frame_time = 0;
realtime frame_start = 0;
realtime valve_rise_last = 0;
realtime valve_fall_last = 0;
int quiet_frames = 0;
localparam int MAX_PULSES = 64;
realtime pulse_on [0:63][0:MAX_PULSES-1];
realtime pulse_off [0:63][0:MAX_PULSES-1];
int pulse_count [0:63];
bit pulse_overflow = 0;

initial for (int valve = 0; valve < 64; valve++) pulse_count[valve] = 0;

function automatic bit valves_judged();
  return reset_acted && rst_n && ($realtime - rst_rise_time) > 40 * clk_period;
endfunction

task automatic commit_frame();
  for (int valve = 0; valve < 64; valve++) begin
    if (frame_state[valve] && !valve_now[valve]) begin
      if (pulse_count[valve] < MAX_PULSES) begin
        pulse_on[valve][pulse_count[valve]] = frame_time;
        pulse_off[valve][pulse_count[valve]] = 0;
      end else pulse_overflow = 1;
    end
    if (!frame_state[valve] && valve_now[valve]) begin
      if (pulse_count[valve] < MAX_PULSES) pulse_off[valve][pulse_count[valve]] = frame_time;
      pulse_count[valve]++;
    end
  end
  valve_now = frame_state;
endtask

always @(posedge valve_clk) begin
  realtime step;
  step = $realtime - valve_rise_last;
  if (valves_judged() && valve_rise_last > rst_rise_time + 8 * clk_period && (step < 3.9 * clk_period || step > 4.1 * clk_period))
    fail($sformatf("valve_clk period %.2f ns", step));
  valve_rise_last = $realtime;
  if (!valves_judged()) begin
    valve_period = -1;
    if (reset_acted && !rst_n && valve_data !== 8'h00) fail("valve_data is not 0 during reset");
  end else if (valve_latch === 1'b1) begin
    if (valve_period >= 0 && valve_period != 8) fail($sformatf("valve_latch in period %0d", valve_period));
    if (valve_data !== 8'h00) fail("valve_data is not 0 in the latch period");
    if (valve_period == 8) commit_frame();
    valve_period = 0;
  end else if (valve_period >= 0) begin
    if (valve_latch !== 1'b0) fail("valve_latch unknown");
    if (valve_period == 8) fail("no valve_latch after 8 data periods");
    if (valve_period == 0) frame_time = $realtime - 3.5 * clk_period;
    for (int lane = 0; lane < 8; lane++) frame_state[8 * lane + 7 - valve_period] = valve_data[lane];
    if ($isunknown(valve_data)) fail("valve_data unknown");
    // Every valve is off while sorting is disabled, from the frame in progress on. The write
    // takes effect a few cycles after its last spi_sclk edge, and the data one period later.
    if (!sort_written && $realtime - sort_change > 16 * clk_period && valve_data !== 8'h00)
      fail($sformatf("valve_data 0x%02h in period %0d, %.0f core cycles after sorting was disabled",
                     valve_data, valve_period, cycles_between(sort_change, $realtime)));
    valve_period++;
  end
end

always @(negedge valve_clk) begin
  realtime high;
  high = $realtime - valve_rise_last;
  if (valves_judged() && valve_period >= 0 && (high < 1.9 * clk_period || high > 2.1 * clk_period))
    fail($sformatf("valve_clk high for %.2f ns", high));
  valve_fall_last = $realtime;
end

always @(valve_data or valve_latch) begin
  realtime since;
  since = $realtime - valve_fall_last;
  if (valves_judged() && valve_period >= 0 && (since < 0.5 * clk_period || since > 1.5 * clk_period))
    fail($sformatf("valve outputs changed %.2f ns after the fall of valve_clk (period %0d, data 0x%02h, latch %b)",
                   since, valve_period, valve_data, valve_latch));
end

// While rst_n is low the valve port is held low; the first frame starts in the first core cycle
// after the release, so its latch period begins 32 cycles later.
realtime valve_release = 0;
bit first_latch_due = 0;
bit valve_reset_reported = 0;
always @(negedge rst_n) valve_reset_reported = 0;
always @(posedge clk) begin
  if (reset_acted && !rst_n && rst_low_cycles > 4 && {valve_clk, valve_data, valve_latch} !== 10'd0
      && !valve_reset_reported) begin
    fail($sformatf("valve port not held low during reset: clk %b data 0x%02h latch %b, %0d cycles after rst_n fell",
                   valve_clk, valve_data, valve_latch, rst_low_cycles));
    valve_reset_reported = 1;
  end
end
always @(posedge rst_n) begin
  @(posedge clk);
  @(posedge clk);
  valve_release = $realtime;
  first_latch_due = reset_acted;
end
always @(posedge valve_latch) begin
  if (first_latch_due) begin
    real after;
    after = cycles_between(valve_release, $realtime);
    if (after < 31.5 || after > 34.5) fail($sformatf("first valve latch %.1f core cycles after the reset release", after));
  end
  first_latch_due = 0;
end

// During reset the valves are off, and after it no pulse may carry over.
always @(negedge rst_n) begin
  for (int valve = 0; valve < 64; valve++)
    if (valve_now[valve]) begin
      if (pulse_count[valve] < MAX_PULSES) pulse_off[valve][pulse_count[valve]] = $realtime;
      pulse_count[valve]++;
    end
  valve_now = 0;
end
