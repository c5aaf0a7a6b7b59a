// Core of the sorter: camera front end, two view pipelines, pairing, fire queue, valves and control.
module sorter_core #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        cam_clk,
  input  logic        jtag_tck,
  input  logic        rst_n,
  input  logic        jtag_trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] cam_d,
  input  logic        cam_lval,
  input  logic        cam_fval,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        valve_clk,
  output logic [7:0]  valve_data,
  output logic        valve_latch
);

  // RESETS
  // rst_sync_n is asserted at a clk edge and clears every unit that feeds a macro
  // input. The valves and the fire queue take rst_clk_n, asserted at once, to keep
  // the valve port off while rst_n is low.
  logic rst_clk_n;
  logic rst_sync_n;
  logic rst_cam_n;
  logic run_sync;
  logic hold;

  reset_sync u_rst_clk (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_clk_n),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_rst_cam (
    .clk        (cam_clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_cam_n),
    .rst_sync_n ()
  );

  // The macro enables are cleared synchronously, two cycles after the logic ahead of them.
  sync_bit u_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_sync_n),
    .q     (run_sync)
  );

  assign hold = ~run_sync;

  // CAMERA FRONT END
  logic        cam_wr_valid;
  logic [25:0] cam_wr_word;
  logic        fifo_valid;
  logic [25:0] fifo_word;

  cam_capture u_capture (
    .cam_clk  (cam_clk),
    .rst_n    (rst_cam_n),
    .cam_d    (cam_d),
    .cam_lval (cam_lval),
    .cam_fval (cam_fval),
    .wr_valid (cam_wr_valid),
    .wr_word  (cam_wr_word)
  );

  cam_fifo u_fifo (
    .wr_clk   (cam_clk),
    .wr_rst_n (rst_cam_n),
    .wr_valid (cam_wr_valid),
    .wr_word  (cam_wr_word),
    .rd_clk   (clk),
    .rd_rst_n (rst_sync_n),
    .rd_ready (1'b1),
    .rd_valid (fifo_valid),
    .rd_word  (fifo_word)
  );

  logic        sorting;
  logic [23:0] now;
  logic        line_start;
  logic        line_active;
  logic        frame_open;
  logic        a_valid;
  logic [1:0]  a_kind;
  logic [10:0] a_x;
  logic        a_first;
  logic [23:0] a_rgb;
  logic        b_valid;
  logic [1:0]  b_kind;
  logic [10:0] b_x;
  logic        b_first;
  logic [23:0] b_rgb;

  pixel_split u_split (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (fifo_valid),
    .in_word   (fifo_word),
    .sorting   (sorting),
    .a_valid   (a_valid),
    .a_kind    (a_kind),
    .a_x       (a_x),
    .a_first   (a_first),
    .a_rgb     (a_rgb),
    .b_valid   (b_valid),
    .b_kind    (b_kind),
    .b_x       (b_x),
    .b_first   (b_first),
    .b_rgb     (b_rgb),
    .line_start (line_start),
    .active    (line_active),
    .frame_open (frame_open)
  );

  // VIEW PIPELINES
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [3:0]  bist_fail_a;
  logic [3:0]  bist_fail_b;

  logic        ct_wr_req_a;
  logic        ct_wr_req_b;
  logic [8:0]  ct_wr_addr;
  logic [63:0] ct_wr_data;
  logic        ct_wr_ack_a;
  logic        ct_wr_ack_b;

  logic        close_a_valid;
  logic        close_a_ready;
  logic [10:0] close_a_x_min;
  logic [10:0] close_a_x_max;
  logic [7:0]  close_a_rejects;
  logic [23:0] close_a_t_first;
  logic [23:0] close_a_t_last;
  logic        close_b_valid;
  logic        close_b_ready;
  logic [10:0] close_b_x_min;
  logic [10:0] close_b_x_max;
  logic [7:0]  close_b_rejects;
  logic [23:0] close_b_t_first;
  logic [23:0] close_b_t_last;

  logic        ready_a;
  logic        ready_b;
  logic        busy_a;
  logic        busy_b;
  logic        open_a;
  logic        open_b;
  logic        latency_valid;
  logic [3:0]  latency;
  logic        pixel_a;
  logic        pixel_b;
  logic        object_a;
  logic        object_b;
  logic        run_dropped_a;
  logic        run_dropped_b;
  logic        merge_dropped_a;
  logic        merge_dropped_b;

  view_pipe u_view_a (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_enable      (scan_en),
    .hold             (hold),
    .in_valid         (a_valid),
    .in_kind          (a_kind),
    .in_rgb           (a_rgb),
    .in_x             (a_x),
    .in_first         (a_first),
    .line_start       (line_start),
    .now              (now),
    .ct_wr_req        (ct_wr_req_a),
    .ct_wr_addr       (ct_wr_addr),
    .ct_wr_data       (ct_wr_data),
    .ct_wr_ack        (ct_wr_ack_a),
    .close_valid      (close_a_valid),
    .close_ready      (close_a_ready),
    .close_x_min      (close_a_x_min),
    .close_x_max      (close_a_x_max),
    .close_rejects    (close_a_rejects),
    .close_t_first    (close_a_t_first),
    .close_t_last     (close_a_t_last),
    .ready            (ready_a),
    .busy             (busy_a),
    .objects_open     (open_a),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .pixel_classified (pixel_a),
    .object_closed    (object_a),
    .run_dropped      (run_dropped_a),
    .merge_dropped    (merge_dropped_a),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_a)
  );

  view_pipe u_view_b (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_enable      (scan_en),
    .hold             (hold),
    .in_valid         (b_valid),
    .in_kind          (b_kind),
    .in_rgb           (b_rgb),
    .in_x             (b_x),
    .in_first         (b_first),
    .line_start       (line_start),
    .now              (now),
    .ct_wr_req        (ct_wr_req_b),
    .ct_wr_addr       (ct_wr_addr),
    .ct_wr_data       (ct_wr_data),
    .ct_wr_ack        (ct_wr_ack_b),
    .close_valid      (close_b_valid),
    .close_ready      (close_b_ready),
    .close_x_min      (close_b_x_min),
    .close_x_max      (close_b_x_max),
    .close_rejects    (close_b_rejects),
    .close_t_first    (close_b_t_first),
    .close_t_last     (close_b_t_last),
    .ready            (ready_b),
    .busy             (busy_b),
    .objects_open     (open_b),
    .latency_valid    (),
    .latency          (),
    .pixel_classified (pixel_b),
    .object_closed    (object_b),
    .run_dropped      (run_dropped_b),
    .merge_dropped    (merge_dropped_b),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_b)
  );

  // BACK END
  logic [15:0] prescale;
  logic [10:0] x_tol;
  logic [15:0] win_min;
  logic [15:0] win_max;
  logic [15:0] nominal;
  logic [15:0] ratio;
  logic [8:0]  threshold;
  logic [15:0] pulse_len;
  logic [15:0] age_limit;
  logic        tick;

  timebase u_timebase (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .prescale (prescale),
    .tick     (tick),
    .now      (now)
  );

  logic        event_valid;
  logic [23:0] event_time;
  logic [5:0]  event_first;
  logic [5:0]  event_last;
  logic        sight_dropped;
  logic        sight_aged;
  logic        unmatched;
  logic        paired;
  logic        rejected;
  logic [7:0]  sight_level;
  logic        pairing_busy;

  pairing #(
    .DEPTH (QUEUE_DEPTH)
  ) u_pairing (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .clear           (~sorting),
    .test_enable     (scan_en),
    .close_a_valid   (close_a_valid),
    .close_a_ready   (close_a_ready),
    .close_a_x_min   (close_a_x_min),
    .close_a_x_max   (close_a_x_max),
    .close_a_rejects (close_a_rejects),
    .close_a_t_first (close_a_t_first),
    .close_a_t_last  (close_a_t_last),
    .close_b_valid   (close_b_valid),
    .close_b_ready   (close_b_ready),
    .close_b_x_min   (close_b_x_min),
    .close_b_x_max   (close_b_x_max),
    .close_b_rejects (close_b_rejects),
    .close_b_t_first (close_b_t_first),
    .close_b_t_last  (close_b_t_last),
    .x_tol           (x_tol),
    .win_min         (win_min),
    .win_max         (win_max),
    .nominal         (nominal),
    .ratio           (ratio),
    .threshold       (threshold),
    .age_limit       (age_limit),
    .now             (now),
    .event_valid     (event_valid),
    .event_time      (event_time),
    .event_first     (event_first),
    .event_last      (event_last),
    .sight_dropped   (sight_dropped),
    .sight_aged      (sight_aged),
    .unmatched       (unmatched),
    .paired          (paired),
    .rejected        (rejected),
    .level           (sight_level),
    .busy            (pairing_busy)
  );

  logic       fire_valid;
  logic [5:0] fire_first;
  logic [5:0] fire_last;
  logic       event_dropped;
  logic [7:0] queue_level;

  event_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .clear       (~sorting),
    .test_enable (scan_en),
    .ins_valid   (event_valid),
    .ins_time    (event_time),
    .ins_first   (event_first),
    .ins_last    (event_last),
    .now         (now),
    .fire_valid  (fire_valid),
    .fire_first  (fire_first),
    .fire_last   (fire_last),
    .dropped     (event_dropped),
    .level       (queue_level)
  );

  logic [7:0] valve_state;

  valve_driver u_valves (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .force_off   (~sorting),
    .test_enable (scan_en),
    .tick        (tick),
    .pulse_len   (pulse_len),
    .fire_valid  (fire_valid),
    .fire_first  (fire_first),
    .fire_last   (fire_last),
    .valve_clk   (valve_clk),
    .valve_data  (valve_state),
    .valve_latch (valve_latch)
  );

  // SCAN OUTPUTS
  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    scan_out_mux u_scan_out (
      .test_mode (test_mode),
      .func      (valve_state[k]),
      .out       (valve_data[k])
    );
  end

  // REGISTER PORT
  logic [6:0]  bus_addr;
  logic [15:0] bus_wdata;
  logic        bus_we;
  logic        bus_re;
  logic        bus_rd_done;
  logic [15:0] bus_rdata;

  spi_slave u_spi (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .sclk    (spi_sclk),
    .cs_n    (spi_cs_n),
    .mosi    (spi_mosi),
    .miso    (spi_miso),
    .addr    (bus_addr),
    .wdata   (bus_wdata),
    .we      (bus_we),
    .re      (bus_re),
    .rd_done (bus_rd_done),
    .rdata   (bus_rdata)
  );

  logic sort_en;
  logic ready;
  logic active;
  logic bist_ran;

  assign active = line_active | busy_a | busy_b | pairing_busy;

  // The BIST also waits for the frame and its open objects, whose closes at a
  // later end of line or frame would reach macros that the run has taken.
  logic bist_blocked;

  assign bist_blocked = active | frame_open | open_a | open_b;

  regs #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_enable       (scan_en),
    .addr              (bus_addr),
    .wdata             (bus_wdata),
    .we                (bus_we),
    .re                (bus_re),
    .rd_done           (bus_rd_done),
    .rdata             (bus_rdata),
    .sort_en           (sort_en),
    .ready             (ready),
    .sorting           (sorting),
    .prescale          (prescale),
    .x_tol             (x_tol),
    .win_min           (win_min),
    .win_max           (win_max),
    .nominal           (nominal),
    .ratio             (ratio),
    .threshold         (threshold),
    .pulse_len         (pulse_len),
    .age_limit         (age_limit),
    .now               (now),
    .ready_a           (ready_a),
    .ready_b           (ready_b),
    .bist_ran          (bist_ran),
    .active            (active),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .queue_level       (queue_level),
    .sight_level       (sight_level),
    .objects_a         (object_a),
    .objects_b         (object_b),
    .runs_dropped_a    (run_dropped_a),
    .runs_dropped_b    (run_dropped_b),
    .merges_dropped_a  (merge_dropped_a),
    .merges_dropped_b  (merge_dropped_b),
    .sightings_dropped (sight_dropped),
    .sightings_aged    (sight_aged),
    .unmatched_b       (unmatched),
    .paired            (paired),
    .rejected          (rejected),
    .events_dropped    (event_dropped),
    .events_fired      (fire_valid),
    .pixel_a           (pixel_a),
    .pixel_b           (pixel_b),
    .ct_wr_req_a       (ct_wr_req_a),
    .ct_wr_req_b       (ct_wr_req_b),
    .ct_wr_addr        (ct_wr_addr),
    .ct_wr_data        (ct_wr_data),
    .ct_wr_ack_a       (ct_wr_ack_a),
    .ct_wr_ack_b       (ct_wr_ack_b)
  );

  // TEST ACCESS
  logic        bist_req;
  logic        bist_ack;
  logic        status_valid;
  logic [10:0] bist_status;

  jtag_tap u_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .status_valid (status_valid),
    .status       (bist_status)
  );

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .status_valid (status_valid),
    .status       (bist_status),
    .sort_en      (sort_en),
    .ready        (ready),
    .active       (bist_blocked),
    .ran          (bist_ran),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    ({bist_fail_b, bist_fail_a})
  );

endmodule
