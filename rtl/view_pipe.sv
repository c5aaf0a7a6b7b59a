// One camera view with its classifier, run encoder, run linker and four memories.
module view_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [23:0] in_rgb,
  input  logic [10:0] in_x,
  input  logic        in_first,
  input  logic        line_start,
  input  logic [23:0] now,
  input  logic        ct_wr_req,
  input  logic [8:0]  ct_wr_addr,
  input  logic [63:0] ct_wr_data,
  output logic        ct_wr_ack,
  output logic        close_valid,
  input  logic        close_ready,
  output logic [10:0] close_x_min,
  output logic [10:0] close_x_max,
  output logic [7:0]  close_rejects,
  output logic [23:0] close_t_first,
  output logic [23:0] close_t_last,
  output logic        ready,
  output logic        busy,
  output logic        objects_open,
  output logic        latency_valid,
  output logic [3:0]  latency,
  output logic        pixel_classified,
  output logic        object_closed,
  output logic        run_dropped,
  output logic        merge_dropped,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // CLASSIFIER TO ENCODER
  logic        class_valid;
  logic [1:0]  class_kind;
  logic [10:0] class_x;
  logic        class_first;
  logic [1:0]  class_value;
  logic        classifier_busy;

  // ENCODER TO LINKER
  logic        run_valid;
  logic [7:0]  run_index;
  logic [10:0] run_x_start;
  logic [10:0] run_x_end;
  logic [7:0]  run_rejects;
  logic [23:0] run_time;
  logic        desc_valid;
  logic [8:0]  desc_count;
  logic        encoder_dropped;
  logic        encoder_busy;
  logic        linker_busy;

  // LINE TIME
  // Taken at the first pixel of the line in the splitter, as in both views;
  // the encoder reads it four cycles later at the classified first pixel.
  logic [23:0] line_time;
  logic        line_gclk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (test_enable),
    .gclk        (line_gclk)
  );

  always_ff @(posedge line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_time <= '0;
    end else begin
      line_time <= now;
    end
  end

  // MEMORY PORTS
  logic        ct_en;
  logic        ct_we;
  logic [8:0]  ct_addr;
  logic [63:0] ct_wdata;
  logic [63:0] ct_rdata;
  logic        lb0_en;
  logic        lb0_we;
  logic [7:0]  lb0_addr;
  logic [47:0] lb0_wdata;
  logic [47:0] lb0_rdata;
  logic        lb1_en;
  logic        lb1_we;
  logic [7:0]  lb1_addr;
  logic [47:0] lb1_wdata;
  logic [47:0] lb1_rdata;
  logic        ot_en;
  logic        ot_we;
  logic [8:0]  ot_addr;
  logic [63:0] ot_wdata;
  logic [63:0] ot_rdata;

  classifier u_classifier (
    .clk              (clk),
    .rst_n            (rst_n),
    .hold             (hold),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_rgb           (in_rgb),
    .in_x             (in_x),
    .in_first         (in_first),
    .ct_wr_req        (ct_wr_req),
    .ct_wr_addr       (ct_wr_addr),
    .ct_wr_data       (ct_wr_data),
    .ct_wr_ack        (ct_wr_ack),
    .ct_en            (ct_en),
    .ct_we            (ct_we),
    .ct_addr          (ct_addr),
    .ct_wdata         (ct_wdata),
    .ct_rdata         (ct_rdata),
    .out_valid        (class_valid),
    .out_kind         (class_kind),
    .out_x            (class_x),
    .out_first        (class_first),
    .out_class        (class_value),
    .pixel_classified (pixel_classified),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .busy             (classifier_busy)
  );

  run_encoder u_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (class_valid),
    .in_kind     (class_kind),
    .in_x        (class_x),
    .in_first    (class_first),
    .in_class    (class_value),
    .line_time   (line_time),
    .run_valid   (run_valid),
    .run_index   (run_index),
    .run_x_start (run_x_start),
    .run_x_end   (run_x_end),
    .run_rejects (run_rejects),
    .run_time    (run_time),
    .desc_valid  (desc_valid),
    .desc_count  (desc_count),
    .run_dropped (encoder_dropped),
    .busy        (encoder_busy)
  );

  run_linker u_linker (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .hold          (hold),
    .run_valid     (run_valid),
    .run_index     (run_index),
    .run_x_start   (run_x_start),
    .run_x_end     (run_x_end),
    .run_rejects   (run_rejects),
    .run_time      (run_time),
    .desc_valid    (desc_valid),
    .desc_count    (desc_count),
    .enc_dropped   (encoder_dropped),
    .class_valid   (class_valid),
    .class_kind    (class_kind),
    .class_x       (class_x),
    .class_value   (class_value),
    .lb0_en        (lb0_en),
    .lb0_we        (lb0_we),
    .lb0_addr      (lb0_addr),
    .lb0_wdata     (lb0_wdata),
    .lb0_rdata     (lb0_rdata),
    .lb1_en        (lb1_en),
    .lb1_we        (lb1_we),
    .lb1_addr      (lb1_addr),
    .lb1_wdata     (lb1_wdata),
    .lb1_rdata     (lb1_rdata),
    .ot_en         (ot_en),
    .ot_we         (ot_we),
    .ot_addr       (ot_addr),
    .ot_wdata      (ot_wdata),
    .ot_rdata      (ot_rdata),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close_x_min   (close_x_min),
    .close_x_max   (close_x_max),
    .close_rejects (close_rejects),
    .close_t_first (close_t_first),
    .close_t_last  (close_t_last),
    .ready         (ready),
    .busy          (linker_busy),
    .objects_open  (objects_open),
    .object_closed (object_closed),
    .run_dropped   (run_dropped),
    .merge_dropped (merge_dropped)
  );

  // MEMORIES
  sram_512x64 u_ct (
    .clk        (clk),
    .hold       (hold),
    .en         (ct_en),
    .we         (ct_we),
    .addr       (ct_addr),
    .wdata      (ct_wdata),
    .rdata      (ct_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sram_256x48 u_lb0 (
    .clk        (clk),
    .hold       (hold),
    .en         (lb0_en),
    .we         (lb0_we),
    .addr       (lb0_addr),
    .wdata      (lb0_wdata),
    .rdata      (lb0_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  sram_256x48 u_lb1 (
    .clk        (clk),
    .hold       (hold),
    .en         (lb1_en),
    .we         (lb1_we),
    .addr       (lb1_addr),
    .wdata      (lb1_wdata),
    .rdata      (lb1_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  sram_512x64 u_ot (
    .clk        (clk),
    .hold       (hold),
    .en         (ot_en),
    .we         (ot_we),
    .addr       (ot_addr),
    .wdata      (ot_wdata),
    .rdata      (ot_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  assign busy = classifier_busy || encoder_busy || linker_busy;

endmodule
