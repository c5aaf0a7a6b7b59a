// OPCODES (tests/gen_cases.py writes the same numbers)
localparam int OP_END = 0, OP_WR = 1, OP_RD = 2, OP_WAIT = 3, OP_AT = 4, OP_LINE = 5, OP_FVAL = 6;
localparam int OP_SYNC = 7, OP_IDLE = 8, OP_VALVES = 9, OP_MARK = 10, OP_RATE = 11, OP_LATENCY = 12;
localparam int OP_PALETTE = 13, OP_READY = 14, OP_HOOK = 15, OP_CTMID = 16, OP_WRN = 17, OP_TICK = 18;
localparam int OP_WRCUT = 19, OP_TIMECHK = 20, OP_WAITLO = 21, OP_WRFRAME = 22, OP_GAP = 23;

localparam logic [6:0] A_ID = 7'h00, A_CONFIG = 7'h01, A_CONTROL = 7'h02, A_STATUS = 7'h03;
localparam logic [6:0] A_PRESCALE = 7'h04, A_TIME_LO = 7'h05, A_TIME_HI = 7'h06, A_CT_ADDR = 7'h07;
localparam logic [6:0] A_CT_DATA = 7'h08, A_REJECTED = 7'h1B, A_EVENTS_DROPPED = 7'h1C, A_PIXELS_LO = 7'h1E;
localparam logic [6:0] A_PIXELS_HI = 7'h1F;

localparam int SCRIPT_WORDS = 65536;
logic [63:0] script [0:SCRIPT_WORDS-1];
logic [63:0] valve_table [0:4095];
int script_pc = 0;
int valve_pc = 1;

// TIME BASE
// After SYNC, relative tick t starts at base_ns + t * tick_ns.
int prescale = 0;
realtime tick_ns = 8.51;
realtime base_ns = 0;
longint abs_base = 0;
bit synced = 0;
longint launch_tick = -1;
int cam_gap = 0;

logic [23:0] palette [0:255];
int palette_size = 1;

bit ct_armed = 0;
logic [9:0] ct_address;
logic [63:0] ct_data;
int ct_pixel;

string register_names [0:127];
initial begin
  for (int index = 0; index < 128; index++) register_names[index] = $sformatf("0x%02h", index);
  register_names[0] = "ID"; register_names[1] = "CONFIG"; register_names[2] = "CONTROL";
  register_names[3] = "STATUS"; register_names[4] = "PRESCALE"; register_names[5] = "TIME_LO";
  register_names[6] = "TIME_HI"; register_names[7] = "CT_ADDR"; register_names[8] = "CT_DATA";
  register_names[9] = "X_TOL"; register_names[10] = "WIN_MIN"; register_names[11] = "WIN_MAX";
  register_names[12] = "NOMINAL"; register_names[13] = "RATIO"; register_names[14] = "THRESHOLD";
  register_names[15] = "PULSE_LEN"; register_names[16] = "AGE_LIMIT"; register_names[17] = "OBJECTS_A";
  register_names[18] = "OBJECTS_B"; register_names[19] = "RUNS_DROPPED_A"; register_names[20] = "RUNS_DROPPED_B";
  register_names[21] = "MERGES_DROPPED_A"; register_names[22] = "MERGES_DROPPED_B";
  register_names[23] = "SIGHTINGS_DROPPED"; register_names[24] = "SIGHTINGS_AGED"; register_names[25] = "UNMATCHED_B";
  register_names[26] = "PAIRED"; register_names[27] = "REJECTED"; register_names[28] = "EVENTS_DROPPED";
  register_names[29] = "EVENTS_FIRED"; register_names[30] = "PIXELS_LO"; register_names[31] = "PIXELS_HI";
  register_names[32] = "QUEUE_LEVEL"; register_names[33] = "SIGHT_LEVEL";
end

function automatic realtime tick_start(input longint tick);
  return base_ns + tick * tick_ns;
endfunction

task automatic wait_until(input realtime when);
  if (when > $realtime) #(when - $realtime);
endtask

task automatic wait_camera();
  while (cam_busy) @(posedge cam_clk);
endtask

task automatic read_pixels(output logic [31:0] pixels);
  logic [15:0] low, high;
  spi_read(A_PIXELS_LO, low);
  spi_read(A_PIXELS_HI, high);
  pixels = {high, low};
endtask

task automatic poll_status(input int bit_index, input logic level, input int limit, input string what);
  logic [15:0] status;
  for (int poll = 0; poll < limit; poll++) begin
    spi_read(A_STATUS, status);
    if (status[bit_index] === level) return;
  end
  fail($sformatf("STATUS bit %0d did not become %0d (%s)", bit_index, level, what));
endtask

// TICK PHASE
// A TIME_LO read sampled at a known time shows whether a tick boundary came before it. A binary
// search over the sample offset within one tick finds the boundary to a few core cycles.
task automatic tick_sync();
  logic [15:0] first, value, moved;
  realtime first_time, sample, boundary;
  real low, high, offset;
  longint periods, ahead;
  int step;
  wait_camera();
  tick_ns = (prescale + 1) * clk_period;
  spi_read(A_TIME_LO, first);
  first_time = spi_sample_time();
  low = 0;
  high = prescale + 1;
  ahead = 0;
  for (int round = 0; round < 10 && high - low > 1.0; round++) begin
    offset = (low + high) / 2.0;
    periods = longint'(($realtime - first_time + 4000.0) / tick_ns) + 1;
    wait_until(first_time + periods * tick_ns + offset * clk_period - (SPI_HALF_NS + 7.5 * 2 * SPI_HALF_NS) - 3 * clk_period);
    spi_read(A_TIME_LO, value);
    sample = spi_sample_time();
    offset = (sample - first_time) / clk_period - periods * (prescale + 1);
    moved = value - first - 16'(periods);
    step = int'(moved);
    if (offset < 0 || offset >= prescale + 1) continue;
    if (step == 1) high = offset;
    else if (step == 0) low = offset;
    else begin
      fail($sformatf("TIME moved by %0d ticks against %0d expected", int'(value - first), periods));
      break;
    end
  end
  boundary = first_time + high * clk_period;
  ahead = longint'(($realtime - boundary) / tick_ns) + 2;
  base_ns = boundary + ahead * tick_ns;
  abs_base = longint'(first) + 1 + ahead;
  synced = 1;
  $display("[%.1f ns] tick sync: %0d cycles a tick, tick 0 at %.2f ns with TIME_LO 0x%04h", $realtime,
           prescale + 1, base_ns, 16'(abs_base));
  wait_until(base_ns);
endtask

// LINES
task automatic build_line(input logic [63:0] head);
  int count, segments;
  logic [23:0] background;
  background = head[55:32];
  count = int'(head[28:16]);
  segments = int'(head[11:0]);
  for (int index = 0; index < count; index++) line_pixels[index] = background;
  for (int number = 0; number < segments; number++) begin
    logic [63:0] segment;
    int view, x_start, x_end;
    segment = script[script_pc];
    script_pc++;
    view = int'(segment[62]);
    x_start = int'(segment[59:48]);
    x_end = int'(segment[43:32]);
    for (int x = x_start; x <= x_end; x++)
      if (2 * x + view < count)
        line_pixels[2 * x + view] = segment[63] ? palette[(x + int'(segment[7:0])) % palette_size] : segment[23:0];
  end
endtask

// STOP ON A CORE CYCLE
// A bisection over the stop cycle, from the launch of the line that starts a burst of events.
// stop_high ends as the first cycle whose stop comes after the event sought.
int stop_low = 16;
int stop_high = 256;
int stop_cycle = 0;
bit stop_armed = 0;
bit stop_final = 0;
bit stop_writing = 0;

// The line is launched on a cam_clk edge 3.6 to 4.5 ns after an even clk edge, counted from
// the reset release. Its words then land at least 0.6 ns from every clk edge, so they reach the
// core in the same cycles on every try. The parity matters because the linker issues in every
// second cycle from reset. The last spi_sclk rise of the write that stops sorting comes 3 ns
// after the clk edge that lies stop_cycle cycles after the first one following the launch.
task automatic launch_locked(input realtime target);
  realtime launch, phase, last_rise;
  launch = cam_rise_time + CAM_PERIOD_NS * $ceil((target - cam_rise_time) / CAM_PERIOD_NS);
  forever begin
    phase = launch - clk_origin - 2 * clk_period * $floor((launch - clk_origin) / (2 * clk_period));
    if (phase > 3.6 && phase < 4.5) break;
    launch += CAM_PERIOD_NS;
  end
  last_rise = launch - phase + (stop_cycle + 1) * clk_period + 3.0;
  if (last_rise - 48 * SPI_HALF_NS < $realtime || spi_busy) fail("the write that stops sorting cannot be placed");
  stop_writing = 1;
  fork
    begin
      wait_until(last_rise - 48 * SPI_HALF_NS);
      spi_write(A_CONTROL, 16'h0000);
      stop_writing = 0;
    end
  join_none
  wait_until(launch - 1.0);
  @(posedge cam_clk);
  if ($realtime > launch + 0.01) fail($sformatf("the line launched at %.3f ns, planned for %.3f ns", $realtime, launch));
  stop_armed = 0;
endtask

// A line after a gap leaves cam_lval low at exactly cam_gap cam_clk rises after the line before.
task automatic launch_after_gap();
  realtime launch;
  launch = cam_end_edge + (cam_gap - 0.5) * CAM_PERIOD_NS;
  if ($realtime > launch) fail($sformatf("the bench is late for a line after a gap of %0d by %.1f ns", cam_gap,
                                         $realtime - launch));
  wait_until(launch);
  @(posedge cam_clk);
  cam_gap = 0;
endtask

// Lines are launched so that their first pixel reaches the core in the middle of a tick.
task automatic launch_at();
  realtime target;
  if (launch_tick < 0) begin
    @(posedge cam_clk);
    return;
  end
  if (!synced) fail("a timed line before SYNC");
  target = tick_start(launch_tick) + tick_ns / 2.0 - 64.0;
  if ($realtime > target) fail($sformatf("the bench is late for tick %0d by %.1f ns", launch_tick, $realtime - target));
  if (stop_armed) begin
    launch_locked(target);
  end else begin
    wait_until(target);
    @(posedge cam_clk);
  end
  launch_tick = -1;
endtask

task automatic ct_during_line(input logic [9:0] address, input logic [63:0] data, input int pixel);
  realtime commit, start;
  commit = cam_launch_time + pixel * 20.0;
  start = commit - (SPI_HALF_NS + 71.0 * 2 * SPI_HALF_NS + SPI_HALF_NS) - (24.0 * 2 * SPI_HALF_NS + 5 * SPI_HALF_NS) - 20.0;
  if (start < $realtime) fail("color table write during a line cannot be placed");
  wait_until(start);
  spi_write(A_CT_ADDR, {6'd0, address});
  wait_until(start + 24.0 * 2 * SPI_HALF_NS + 5 * SPI_HALF_NS);
  for (int part = 0; part < 4; part++) spi_out[part] = data[63 - 16 * part -: 16];
  spi_transfer({1'b1, A_CT_DATA}, 4);
  if (spi_word_end[3] < commit - 300.0 || spi_word_end[3] > commit + 300.0)
    fail($sformatf("color table commit at %.0f ns, aimed at %.0f ns", spi_word_end[3], commit));
endtask

// VALVE CHECK
task automatic check_valves(input int count);
  int expected [0:63];
  realtime tolerance;
  // A valve follows its fire or its pulse end within 64 core cycles, and a frame shows it up to
  // 36 cycles later; the expected times are rounded to ticks.
  tolerance = tick_ns + 104 * clk_period;
  if (pulse_overflow) fail("more valve pulses than the monitor holds");
  for (int valve = 0; valve < 64; valve++) expected[valve] = 0;
  for (int number = 0; number < count; number++) begin
    logic [63:0] entry;
    int valve, index;
    realtime on_ns, off_ns;
    entry = valve_table[valve_pc + number];
    valve = int'(entry[61:56]);
    index = expected[valve]++;
    on_ns = tick_start(longint'(entry[47:24]));
    off_ns = tick_start(longint'(entry[23:0]));
    if (index >= pulse_count[valve]) begin
      fail($sformatf("valve %0d: pulse %0d at tick %0d..%0d did not come", valve, index, entry[47:24], entry[23:0]));
      continue;
    end
    if (pulse_on[valve][index] < on_ns - tolerance || pulse_on[valve][index] > on_ns + tolerance)
      fail($sformatf("valve %0d: pulse %0d on at tick %.1f, expected %0d", valve, index,
                     (pulse_on[valve][index] - base_ns) / tick_ns, entry[47:24]));
    if (pulse_off[valve][index] < off_ns - tolerance || pulse_off[valve][index] > off_ns + tolerance)
      fail($sformatf("valve %0d: pulse %0d off at tick %.1f, expected %0d", valve, index,
                     (pulse_off[valve][index] - base_ns) / tick_ns, entry[23:0]));
  end
  for (int valve = 0; valve < 64; valve++) begin
    if (pulse_count[valve] > expected[valve])
      fail($sformatf("valve %0d: %0d pulses, %0d expected; the first extra one on at tick %.1f", valve,
                     pulse_count[valve], expected[valve], (pulse_on[valve][expected[valve]] - base_ns) / tick_ns));
    if (valve_now[valve]) fail($sformatf("valve %0d is still on at the check", valve));
    pulse_count[valve] = 0;
  end
  valve_pc += count;
endtask

// TIME REGISTER CHECKS
task automatic time_checks(input logic [63:0] word);
  logic [15:0] low0, high0, low1, high1;
  realtime time0, time1;
  real expected, seen;
  if (word[1:0] == 0) begin
    spi_out[0] = 0;
    spi_out[1] = 0;
    spi_transfer({1'b0, A_TIME_LO}, 2);
    expected = 32.0 * SPI_HALF_NS / ((prescale + 1) * clk_period);
    seen = real'(16'(spi_in[1] - spi_in[0]));
    if (seen < expected - 1.0 - 4.0 / (prescale + 1) || seen > expected + 1.0 + 4.0 / (prescale + 1))
      fail($sformatf("TIME_LO moved by %0.0f ticks in one word, expected %.1f", seen, expected));
  end else begin
    spi_read(A_TIME_LO, low0);
    time0 = spi_sample_time();
    wait_cycles(longint'(word[47:16]));
    spi_read(A_TIME_HI, high0);
    spi_read(A_TIME_LO, low1);
    time1 = spi_sample_time();
    spi_read(A_TIME_HI, high1);
    expected = (time1 - time0) / ((prescale + 1) * clk_period);
    seen = real'(({high1, low1} - {high0, low0}) & 32'hFFFFFF);
    if (seen < expected - 2.0 || seen > expected + 2.0)
      fail($sformatf("TIME_HI:TIME_LO moved by %0.0f ticks, expected %.1f (TIME_HI latched %0h then %0h)",
                     seen, expected, high0, high1));
  end
endtask

// INTERPRETER
task automatic run_script(input string name);
  string path;
  int words;
  path = {"tests/cases/", name, ".hex"};
  for (int index = 0; index < SCRIPT_WORDS; index++) script[index] = 0;
  $readmemh(path, script);
  $readmemh({"tests/cases/", name, "_valves.hex"}, valve_table);
  script_pc = 0;
  valve_pc = 1;
  forever begin
    logic [63:0] word;
    int code;
    word = script[script_pc];
    script_pc++;
    code = int'(word[63:56]);
    case (code)
      OP_END: return;
      OP_WR: begin
        spi_write(word[54:48], word[15:0]);
        if (word[54:48] == A_PRESCALE) begin
          prescale = int'(word[15:0]);
          synced = 0;
        end
      end
      OP_RD: begin
        logic [15:0] value, mask;
        mask = word[47:32];
        spi_read(word[54:48], value);
        if ((value & mask) !== (word[15:0] & mask))
          fail($sformatf("%s reads 0x%04h, expected 0x%04h (mask 0x%04h)", register_names[word[54:48]],
                         value, word[15:0], mask));
      end
      OP_WRN: begin
        int count;
        count = int'(word[15:0]);
        for (int index = 0; index < count; index++) begin
          spi_out[index] = script[script_pc][15:0];
          script_pc++;
        end
        spi_transfer({1'b1, word[54:48]}, count);
      end
      // The last spi_sclk rise of the write comes one core cycle into period 0 of a valve frame.
      OP_WRFRAME: begin
        realtime start;
        @(posedge valve_latch);
        start = $realtime + 5 * clk_period - 48 * SPI_HALF_NS;
        while (start < $realtime + clk_period) start += 36 * clk_period;
        wait_until(start);
        spi_write(word[54:48], word[15:0]);
      end
      OP_WRCUT: begin
        spi_out[0] = word[15:0];
        spi_transfer({1'b1, word[54:48]}, 1, int'(word[35:32]));
      end
      OP_WAIT: wait_cycles(longint'(word[31:0]));
      OP_AT: launch_tick = longint'(word[31:0]);
      OP_GAP: cam_gap = int'(word[15:0]);
      OP_TICK: begin
        if (!synced) fail("a tick wait before SYNC");
        wait_until(tick_start(longint'(word[31:0])));
      end
      OP_LINE: begin
        if (cam_gap > 0) begin
          wait (!cam_sending);
          build_line(word);
          launch_after_gap();
        end else begin
          wait_camera();
          build_line(word);
          launch_at();
        end
        cam_launch_time = $realtime;
        cam_busy = 1;
        cam_sending = 1;
        cam_count = int'(word[28:16]);
        fork
          cam_send(cam_count);
        join_none
        if (ct_armed) begin
          ct_armed = 0;
          ct_during_line(ct_address, ct_data, ct_pixel);
        end
      end
      OP_FVAL: begin
        wait_camera();
        launch_at();
        #(CAM_DELAY_NS);
        cam_fval = word[0];
        repeat (3) @(posedge cam_clk);
      end
      OP_SYNC: tick_sync();
      OP_IDLE: begin
        wait_camera();
        wait_cycles(8);
        poll_status(1, 0, 2000, "ACTIVE");
      end
      OP_READY: poll_status(0, 1, 50, "READY");
      OP_VALVES: check_valves(int'(word[15:0]));
      OP_MARK: begin
        phase_name = $sformatf("%s phase %0d", test_name, word[31:0]);
        $display("[%.1f ns] %s", $realtime, phase_name);
      end
      OP_RATE: begin
        logic [31:0] pixels;
        wait_camera();
        if (!word[0]) begin
          read_pixels(pixels_begin);
          lval_high_ns = 0;
          rate_on = 1;
        end else begin
          real rate;
          read_pixels(pixels);
          rate_on = 0;
          rate = real'(pixels - pixels_begin) / (lval_high_ns / 1000.0);
          $display("FIGURE pixel_rate_mhz %.3f", rate);
          if (rate < 50.0) fail($sformatf("pixel rate %.3f per us of line time, below 50", rate));
        end
      end
      OP_LATENCY: begin
        logic [15:0] status;
        spi_read(A_STATUS, status);
        $display("FIGURE pixel_latency_cycles %0d", status[7:4]);
        latency_printed = 1;
        if (status[7:4] == 0) fail("STATUS.PIX_LATENCY is 0 after pixels moved");
        if (status[7:4] > 7) fail($sformatf("STATUS.PIX_LATENCY is %0d, over 7", status[7:4]));
      end
      OP_PALETTE: begin
        palette_size = int'(word[15:0]);
        for (int index = 0; index < palette_size; index++) begin
          palette[index] = script[script_pc][23:0];
          script_pc++;
        end
      end
      OP_CTMID: begin
        ct_armed = 1;
        ct_address = word[41:32];
        ct_pixel = int'(word[15:0]);
        ct_data = script[script_pc];
        script_pc++;
      end
      OP_TIMECHK: time_checks(word);
      OP_WAITLO: begin
        logic [15:0] now_low, left;
        if (prescale != 0) fail("a wait for TIME_LO needs PRESCALE 0");
        spi_read(A_TIME_LO, now_low);
        left = word[15:0] - now_low;
        wait_until(spi_sample_time() + left * clk_period);
      end
      OP_HOOK: hook(int'(word[15:0]), word[47:16]);
      default: begin
        fail($sformatf("unknown script word %016h at %0d", word, script_pc - 1));
        return;
      end
    endcase
  end
endtask
