// Run linker that joins the runs of consecutive lines of one view into objects and closes them.
module run_linker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hold,

  input  logic        run_valid,
  input  logic [7:0]  run_index,
  input  logic [10:0] run_x_start,
  input  logic [10:0] run_x_end,
  input  logic [7:0]  run_rejects,
  input  logic [23:0] run_time,
  input  logic        desc_valid,
  input  logic [8:0]  desc_count,
  input  logic        enc_dropped,
  input  logic        class_valid,
  input  logic [1:0]  class_kind,
  input  logic [10:0] class_x,
  input  logic [1:0]  class_value,

  output logic        lb0_en,
  output logic        lb0_we,
  output logic [7:0]  lb0_addr,
  output logic [47:0] lb0_wdata,
  input  logic [47:0] lb0_rdata,
  output logic        lb1_en,
  output logic        lb1_we,
  output logic [7:0]  lb1_addr,
  output logic [47:0] lb1_wdata,
  input  logic [47:0] lb1_rdata,

  output logic        ot_en,
  output logic        ot_we,
  output logic [8:0]  ot_addr,
  output logic [63:0] ot_wdata,
  input  logic [63:0] ot_rdata,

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
  output logic        object_closed,
  output logic        run_dropped,
  output logic        merge_dropped
);

  typedef struct packed {
    logic [1:0]  state;
    logic [7:0]  cnt_prev;
    logic [7:0]  cnt_cur;
    logic [10:0] x_min;
    logic [10:0] x_max;
    logic [7:0]  rejects;
    logic [15:0] t_first;
  } record_t;

  typedef struct packed {
    logic [10:0] x_start;
    logic [10:0] x_end;
    logic [7:0]  rejects;
  } run_t;

  typedef struct packed {
    logic [10:0] x_start;
    logic [10:0] x_end;
    logic [8:0]  object;
  } prev_t;

  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_PASS,
    ACT_PASS_WORK,
    ACT_EXTEND,
    ACT_EXTEND_WORK,
    ACT_MERGE,
    ACT_OPEN,
    ACT_FINISH,
    ACT_DROP,
    ACT_WRITE_BACK,
    ACT_FREE,
    ACT_CLOSE
  } action_kind_t;

  function automatic logic reads_table(input action_kind_t kind);
    return kind == ACT_PASS
        || kind == ACT_EXTEND
        || kind == ACT_MERGE
        || kind == ACT_OPEN
        || kind == ACT_FREE
        || kind == ACT_CLOSE;
  endfunction

  localparam int MergeSlots = 16;
  localparam int RunSlots   = 4;

  function automatic logic [7:0] add_saturated(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // LINES
  // ahead counts the complete lines held: 0 while the walked line is still
  // written, 1 while the next line is written, 2 when both are complete. Runs
  // of any later line are dropped, so such a line is empty and only its
  // parity matters: extra counts those lines, and two empty lines after an
  // empty line change nothing, so a third one cancels the second.
  // An empty line takes no buffer, so the line after it goes into the buffer
  // that the empty line was given, which its walk never reads. The walk of an
  // empty line (gap_walk) keeps the buffer parity for the line after it. An
  // empty next line that ends before the walk does is held as a gap until
  // the walk ends.
  // An empty line right after a walked or held empty line is ignored
  // (skip), because it has nothing to pass. Counting it would hold a second
  // line ahead and drop the runs of the next one.

  logic [1:0]  ahead;
  logic [1:0]  extra;
  logic        walk_par;
  logic        intake_par;
  logic [23:0] walk_time;
  logic [23:0] prev_time;
  logic [15:0] open_time;
  logic [8:0]  prev_count;
  logic [8:0]  cur_written;
  logic [8:0]  next_written;
  logic        advance;
  logic        arrive;
  logic        gap;
  logic        gap_walk;
  logic        gap_start;
  logic        walk_empty;
  logic        empty;
  logic        skip;

  // An empty line that ends as the walk moves onto it is walked at once.
  assign arrive     = desc_valid;
  assign empty      = arrive && desc_count == 9'd0;
  assign skip       = empty && ahead == 2'd1 && (gap || gap_walk);
  assign gap_start  = empty && ahead == 2'd1 && !advance && !gap && !gap_walk;
  assign walk_empty = empty && (ahead == 2'd0 || (ahead == 2'd1 && advance && !gap && !gap_walk));
  assign open_time = ahead == 2'd0 ? run_time[15:0] : walk_time[15:0];

  // WALK COUNTERS
  logic        phase;
  logic [8:0]  p_issued;
  logic [8:0]  c_issued;
  logic        init_busy;
  logic [8:0]  init_index;
  logic        init_write;
  logic [8:0]  c_labeled;
  prev_t       p_head;
  logic        take_p;
  logic [8:0]  work_tag;
  logic        work_valid;
  logic [8:0]  work_id;

  // INTAKE
  // Every run goes through the holding register. A run of the next line goes
  // into the buffer that still holds the previous line, so it stays there
  // until that entry has been read.

  logic        held;
  logic        held_par;
  run_t        held_run;
  logic        held_dist;
  logic        held_pop;
  logic        held_push;
  logic        run_lost;
  logic        enc_write;
  logic        enc_buf;
  logic        enc_dist;
  logic [8:0]  enc_index;
  run_t        enc_run;
  logic [8:0]  intake_count;

  assign held_dist = (held_par ^ walk_par) || gap_walk;
  assign enc_dist  = held_dist;
  assign enc_index = enc_dist ? next_written : cur_written;
  assign held_pop  = held && (!held_dist || gap_walk || enc_index < p_issued || enc_index >= prev_count);
  assign held_push = run_valid && ahead != 2'd2 && (!held || held_pop);
  assign run_lost  = run_valid && !held_push;

  assign enc_write = held_pop;
  assign enc_buf   = held_par;
  assign enc_run   = held_run;

  // Runs of the line being written, whether written or held.
  assign intake_count = (ahead == 2'd2) ? 9'd0 : (ahead[0] ? next_written : cur_written)
                                                 + {8'd0, held && !held_pop && held_par == intake_par};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      held_par   <= 1'b0;
      intake_par <= 1'b0;
    end else begin
      if (held_push) begin
        held     <= 1'b1;
        held_par <= intake_par;
      end else if (held_pop) begin
        held <= 1'b0;
      end
      if (desc_valid && !gap_start && !walk_empty && !skip) begin
        intake_par <= !intake_par;
      end

      if (run_valid) begin
        assert ({1'b0, run_index} >= intake_count);
      end
      if (desc_valid) begin
        assert (desc_count >= intake_count + {8'd0, held_push});
      end
    end
  end

  logic held_gclk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_push),
    .test_enable (test_enable),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_run <= {run_x_start, run_x_end, run_rejects};
  end

  // ENCODER POSITION
  // No run of the line being written that is still to come starts at or
  // below the last background pixel that the encoder has taken.
  logic        front_valid;
  logic [10:0] front_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_x     <= 11'd0;
    end else if (class_valid && class_kind != 2'd0) begin
      front_valid <= 1'b0;
    end else if (class_valid && class_value == 2'd0) begin
      front_valid <= 1'b1;
      front_x     <= class_x;
    end
  end

  // LINE BOOKKEEPING
  logic [2:0]  empties;
  logic [23:0] line_time [2];

  assign empties   = {1'b0, extra} + {2'd0, arrive};
  assign walk_time = line_time[walk_par];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead        <= 2'd0;
      extra        <= 2'd0;
      gap          <= 1'b0;
      gap_walk     <= 1'b0;
      walk_par     <= 1'b0;
      cur_written  <= 9'd0;
      next_written <= 9'd0;
    end else begin
      if (enc_write && !enc_dist) begin
        cur_written <= enc_index + 9'd1;
      end
      if (enc_write && enc_dist) begin
        next_written <= enc_index + 9'd1;
      end

      if (advance) begin
        gap_walk <= gap;
      end
      if (gap_start) begin
        gap <= 1'b1;
      end
      if (walk_empty) begin
        gap_walk <= 1'b1;
      end

      if (advance && gap) begin
        walk_par     <= gap_walk ? walk_par : !walk_par;
        cur_written  <= 9'd0;
        gap          <= 1'b0;
        if (arrive && !skip) begin
          if (ahead == 2'd2) begin
            extra <= (extra == 2'd2) ? 2'd1 : extra + 2'd1;
          end else begin
            ahead <= ahead + 2'd1;
          end
        end
      end else if (advance) begin
        walk_par     <= gap_walk ? walk_par : !walk_par;
        cur_written  <= (enc_write && enc_dist) ? enc_index + 9'd1 : next_written;
        next_written <= 9'd0;
        if (ahead == 2'd2) begin
          if (empties != 3'd0) begin
            extra <= empties[1:0] - 2'd1;
          end else begin
            ahead <= 2'd1;
          end
        end else if (!arrive || skip) begin
          ahead <= 2'd0;
        end
      end else if (arrive && !gap_start && !skip) begin
        if (ahead == 2'd2) begin
          extra <= (extra == 2'd2) ? 2'd1 : extra + 2'd1;
        end else begin
          ahead <= ahead + 2'd1;
        end
      end
    end
  end

  // Previous line
  logic prev_gclk;

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (prev_gclk)
  );

  always_ff @(posedge prev_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prev_count <= 9'd0;
      prev_time  <= 24'd0;
    end else begin
      prev_count <= cur_written;
      prev_time  <= walk_time;
    end
  end

  // Each held line keeps its time in the slot of its parity. An empty line's
  // time is never used.
  for (genvar k = 0; k < 2; k++) begin : g_line_time
    logic        time_gclk;
    logic [23:0] time_q;

    clock_gate u_time_gate (
      .clk         (clk),
      .enable      (arrive && !skip && ahead != 2'd2 && intake_par == 1'(k)),
      .test_enable (test_enable),
      .gclk        (time_gclk)
    );

    always_ff @(posedge time_gclk) begin
      time_q <= run_time;
    end

    assign line_time[k] = time_q;
  end

  // LINE BUFFER PORTS
  // Encoder writes first, then label writes, then the walk's reads.

  logic        c_read;
  logic        p_read;
  logic        c_read_want;
  logic        p_read_want;
  logic [2:0]  c_flight;
  logic [2:0]  p_flight;
  logic [1:0]  p_count;
  logic [2:0]  c_used;
  logic        label_go;
  logic        label_want;
  logic [9:0]  label_value;
  logic [7:0]  label_addr;
  run_t        label_run;

  logic [1:0]  lb_en;
  logic [1:0]  lb_we;
  logic [7:0]  lb_addr [2];
  logic [47:0] lb_wdata;
  logic [47:0] lb_rdata [2];
  logic [2:0]  read_valid [2];

  assign c_read_want = ready && c_issued < cur_written && {1'b0, c_used} + {1'b0, c_flight} < 4'(RunSlots);
  // A take frees its place in the same cycle, so the next entry is read in
  // the slot that uses this one.
  assign p_read_want = ready && !phase && p_issued < prev_count
                    && {1'b0, p_count} + {1'b0, p_flight} < 4'd2 + {3'd0, take_p};
  // Runs read but not yet labeled are in flight or in the run buffer.
  assign c_labeled   = c_issued - {6'd0, c_flight} - {6'd0, c_used};
  assign label_addr  = c_labeled[7:0];

  // Both buffers share one write bus, so a label also waits for an encoder
  // write to the other buffer.
  assign lb_wdata = enc_write ? {enc_run, 18'd0} : {label_run, label_value[9:1], 8'd0, label_value[0]};

  always_comb begin
    c_read   = 1'b0;
    p_read   = 1'b0;
    label_go = 1'b0;
    for (int b = 0; b < 2; b++) begin
      lb_en[b]   = 1'b0;
      lb_we[b]   = 1'b0;
      lb_addr[b] = c_issued[7:0];
      if (enc_write && enc_buf == b[0]) begin
        lb_en[b]   = 1'b1;
        lb_we[b]   = 1'b1;
        lb_addr[b] = enc_index[7:0];
      end else if (walk_par == b[0]) begin
        if (label_want && !enc_write) begin
          lb_en[b]   = 1'b1;
          lb_we[b]   = 1'b1;
          lb_addr[b] = label_addr;
          label_go   = 1'b1;
        end else if (c_read_want) begin
          lb_en[b] = 1'b1;
          c_read   = 1'b1;
        end
      end else if (p_read_want) begin
        lb_en[b]   = 1'b1;
        lb_addr[b] = p_issued[7:0];
        p_read     = 1'b1;
      end
    end
  end

  assign lb0_en      = lb_en[0];
  assign lb0_we      = lb_we[0];
  assign lb0_addr    = lb_addr[0];
  assign lb0_wdata   = lb_wdata;
  assign lb1_en      = lb_en[1];
  assign lb1_we      = lb_we[1];
  assign lb1_addr    = lb_addr[1];
  assign lb1_wdata   = lb_wdata;
  assign lb_rdata[0] = lb0_rdata;
  assign lb_rdata[1] = lb1_rdata;

  // A read is tagged until its word is in the wrapper's output register. The
  // walk only advances with no read in flight, so the buffer tells the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 3'b000;
      read_valid[1] <= 3'b000;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_valid[b] <= {read_valid[b][1:0], lb_en[b] && !lb_we[b]};
      end
    end
  end

  logic [2:0]  c_tags;
  logic [2:0]  p_tags;
  logic        c_arrive;
  logic        p_arrive;
  logic [47:0] c_word;
  logic [47:0] p_word;
  logic [8:0]  p_label;

  assign c_tags   = read_valid[walk_par];
  assign p_tags   = read_valid[!walk_par];
  assign c_flight = {2'd0, c_tags[0]} + {2'd0, c_tags[1]} + {2'd0, c_tags[2]};
  assign p_flight = {2'd0, p_tags[0]} + {2'd0, p_tags[1]} + {2'd0, p_tags[2]};
  assign c_arrive = c_tags[2];
  assign p_word   = lb_rdata[!walk_par];
  assign c_word   = lb_rdata[walk_par];
  assign p_label  = p_word[17:9];

  // A dropped run carries no label and is not kept.
  assign p_arrive = p_tags[2] && !p_word[0];

  // MERGE TABLE
  // A ring in merge order. Entries from head to middle belong to the previous
  // line's walk and are freed at the end of this one. One comparator bank
  // serves both uses: merges issue in even cycles and compare survivors, and
  // previous-line words arrive in odd cycles and compare absorbed numbers.

  logic [MergeSlots-1:0] merge_valid;
  logic [MergeSlots-1:0] merge_load;
  logic [MergeSlots-1:0] merge_match;
  logic [8:0]  merge_key;
  logic        match_phase;
  logic [8:0]  merge_absorbed [MergeSlots];
  logic [8:0]  merge_survivor [MergeSlots];
  logic [4:0]  merge_head;
  logic [4:0]  merge_middle;
  logic [4:0]  merge_tail;
  logic        merge_full;
  logic        expire_any;
  logic        merge_now;
  logic        free_now;
  logic [8:0]  merge_hit;
  logic        merge_any;

  assign merge_full = merge_valid[merge_tail[3:0]];
  assign expire_any = merge_head != merge_middle;

  // A copy of phase selects for half of the bank, so neither copy drives the
  // whole bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_phase <= 1'b0;
    end else begin
      match_phase <= !match_phase;
    end
  end

  assign merge_key = match_phase ? p_label : p_head.object;

  // An absorbed number is in at most one entry, so the hits are ORed.
  always_comb begin
    merge_hit = 9'd0;
    for (int i = 0; i < MergeSlots; i++) begin
      merge_match[i] = merge_valid[i] && ((i < MergeSlots / 2 ? phase : match_phase) ? merge_absorbed[i] : merge_survivor[i]) == merge_key;
      merge_hit      = merge_hit | ({9{merge_match[i]}} & merge_survivor[i]);
    end
  end

  assign merge_any = |merge_match;

  // PREVIOUS LINE LOOKAHEAD
  // Each entry is resolved through the merge table once, on arrival, and a
  // merge renames the absorbed number in place. The head is held here. The
  // entry behind it stays in the buffer's output register, because no read
  // is issued while two entries wait, and only its number is kept.

  logic        p_head_valid;
  logic        p_next_valid;
  logic [8:0]  p_next_object;
  logic [8:0]  arrive_object;
  logic [8:0]  move_object;

  assign arrive_object = merge_any ? merge_hit : p_label;
  assign p_count       = {p_head_valid && p_next_valid, p_head_valid ^ p_next_valid};

  // A merge moving the next entry up renames it on the way.
  assign move_object = (merge_now && p_next_object == p_head.object) ? work_tag : p_next_object;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_head_valid <= 1'b0;
      p_next_valid <= 1'b0;
    end else begin
      if (p_arrive && p_head_valid && !take_p) begin
        p_next_valid <= 1'b1;
      end else if (take_p) begin
        p_next_valid <= 1'b0;
      end
      if (p_arrive || (take_p && p_next_valid)) begin
        p_head_valid <= 1'b1;
      end else if (take_p) begin
        p_head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_arrive) begin
      p_next_object <= arrive_object;
    end else if (merge_now && p_next_object == p_head.object) begin
      p_next_object <= work_tag;
    end
    if (merge_now) begin
      p_head.object <= work_tag;
    end
    if (take_p && p_next_valid) begin
      p_head <= {p_word[47:26], move_object};
    end else if (p_arrive && (!p_head_valid || take_p)) begin
      p_head <= {p_word[47:26], arrive_object};
    end
  end

  // CURRENT LINE RUNS
  // A run keeps its slot from its read until its label is written. The slots
  // from c_label to c_finish wait for their label write, from c_finish to
  // c_next are being linked, and from c_next to c_fill are waiting.

  run_t        c_run [RunSlots];
  logic [2:0]  c_fill;
  logic [2:0]  c_next;
  logic [2:0]  c_finish;
  logic [2:0]  c_label;
  logic        take_c;
  logic        finish_now;
  run_t        c_head;
  run_t        c_work;

  assign c_used = c_fill - c_label;
  assign c_head = c_run[c_next[1:0]];
  assign c_work = c_run[c_finish[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_fill   <= 3'd0;
      c_next   <= 3'd0;
      c_finish <= 3'd0;
      c_label  <= 3'd0;
    end else begin
      if (c_arrive) begin
        c_fill <= c_fill + 3'd1;
      end
      if (take_c) begin
        c_next <= c_next + 3'd1;
      end
      if (finish_now) begin
        c_finish <= c_finish + 3'd1;
      end
      if (label_go) begin
        c_label <= c_label + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < RunSlots; k++) begin : g_run
    logic run_gclk;
    run_t run_q;

    clock_gate u_run_gate (
      .clk         (clk),
      .enable      (c_arrive && c_fill[1:0] == 2'(k)),
      .test_enable (test_enable),
      .gclk        (run_gclk)
    );

    always_ff @(posedge run_gclk) begin
      run_q <= c_word[47:18];
    end

    assign c_run[k] = run_q;
  end

  // WALK
  // One action a cycle. Actions that use the object table start only in even
  // slots: the read goes out at issue and the write three cycles later, so
  // reads and writes never meet and only the previous action's write can be
  // missed by a read.

  action_kind_t issue_kind;
  action_kind_t act_kind [3];
  logic [8:0]  issue_object;
  logic        issue_pass;
  logic [8:0]  act_object [3];
  logic [2:0]  act_pass;
  logic        c_started;
  logic        tag_valid;
  logic        write_back_done;
  logic        merge_lost_now;
  logic        orphan_now;
  logic        ot_read;

  logic        c_ready;
  logic        p_ready;
  logic        p_none;
  logic        runs_done;
  logic        slot_ok;
  logic        evicting;
  logic        p_slot;
  logic        close_room;
  logic        label_room;
  logic        open_pending;
  logic        pass_pending;
  logic        pipe_empty;
  logic [1:0]  close_pending;
  logic [1:0]  label_pending;
  logic        close_full;
  logic        close_waiting;
  logic [8:0]  close_object;
  logic        close_pop;
  logic [1:0]  label_count;
  logic        p_pass;
  logic        p_behind;

  logic [8:0]  free_head;
  logic [8:0]  free_next;
  logic        free_known;
  logic [9:0]  free_count;

  assign p_pass    = p_head.x_end <= c_head.x_end;
  assign c_ready   = c_fill != c_next;
  assign p_ready   = p_head_valid;
  assign p_none    = p_issued == prev_count && p_tags == 3'b000 && !p_ready;
  assign runs_done = ahead != 2'd0 && !(held && !held_dist) && c_issued == cur_written && c_tags == 3'b000;
  assign slot_ok   = !phase;

  // A previous-line run that ends at or below the encoder's position can
  // meet no later run, so it is passed while the line is still written. This
  // spreads the closes over the line instead of leaving them all to its end.
  assign p_behind = p_ready && front_valid && p_head.x_end <= front_x && ahead == 2'd0
                 && !run_valid && !held && c_issued == cur_written && c_tags == 3'b000;

  // The record that the action two cycles ago writes back from the working
  // register is read only in the next slot.
  assign evicting = act_kind[1] == ACT_EXTEND || act_kind[1] == ACT_OPEN || act_kind[1] == ACT_WRITE_BACK;
  assign p_slot   = slot_ok && !(evicting && work_valid && p_head.object == work_id);

  // PENDING ACTIONS
  // A pass holds its close slot until its record update, closing or not.
  always_comb begin
    close_pending = 2'd0;
    label_pending = 2'd0;
    open_pending  = 1'b0;
    pass_pending  = 1'b0;
    pipe_empty    = 1'b1;
    for (int s = 0; s < 3; s++) begin
      close_pending = close_pending + {1'b0, act_kind[s] == ACT_PASS || act_kind[s] == ACT_CLOSE};
      label_pending = label_pending + {1'b0, act_kind[s] == ACT_FINISH
                                           || act_kind[s] == ACT_OPEN
                                           || act_kind[s] == ACT_DROP};
      open_pending  = open_pending || act_kind[s] == ACT_OPEN;
      pass_pending  = pass_pending || act_kind[s] == ACT_PASS || act_kind[s] == ACT_CLOSE;
      pipe_empty    = pipe_empty && act_kind[s] == ACT_NONE;
    end
  end

  // A close that finds the close register full waits as a number and is
  // closed again later, so it counts as one place, and no pass goes ahead of it.
  assign close_room = !close_waiting && {1'b0, close_full && !close_pop} + {1'b0, close_pending} < 3'd2;
  assign label_room = {1'b0, label_count} + {1'b0, label_pending} < 3'd2;

  always_comb begin
    issue_kind     = ACT_NONE;
    issue_object   = p_head.object;
    issue_pass     = p_pass;
    take_c         = 1'b0;
    take_p         = 1'b0;
    merge_now      = 1'b0;
    merge_lost_now = 1'b0;
    orphan_now     = 1'b0;
    free_now       = 1'b0;
    advance        = 1'b0;

    if (ready) begin
      if (close_waiting && !close_full && slot_ok) begin
        issue_kind   = ACT_CLOSE;
        issue_object = close_object;
      end else if (c_ready && (p_ready || p_none)) begin
        if (p_ready && p_head.x_end < c_head.x_start) begin
          // Previous-line run ending before this run
          if (tag_valid && p_head.object == work_tag) begin
            issue_kind = ACT_PASS_WORK;
            take_p     = 1'b1;
          end else if (p_slot && close_room) begin
            issue_kind = ACT_PASS;
            take_p     = 1'b1;
          end
        end else if (p_ready && p_head.x_start <= c_head.x_end) begin
          // Overlapping previous-line run
          if (!c_started) begin
            if (tag_valid && p_head.object == work_tag) begin
              issue_kind = ACT_EXTEND_WORK;
              take_p     = p_pass;
            end else if (p_slot) begin
              issue_kind = ACT_EXTEND;
              take_p     = p_pass;
            end
          end else if (p_head.object == work_tag) begin
            if (p_pass) begin
              issue_kind = ACT_PASS_WORK;
              take_p     = 1'b1;
            end else if (label_room) begin
              issue_kind = ACT_FINISH;
              take_c     = 1'b1;
            end
          end else if (merge_full) begin
            if (p_pass) begin
              if (p_slot && close_room) begin
                issue_kind     = ACT_PASS;
                take_p         = 1'b1;
                merge_lost_now = 1'b1;
              end
            end else if (label_room) begin
              issue_kind     = ACT_FINISH;
              take_c         = 1'b1;
              merge_lost_now = 1'b1;
            end
          end else if (p_slot) begin
            issue_kind = ACT_MERGE;
            take_p     = p_pass;
            merge_now  = 1'b1;
          end
        end else if (c_started) begin
          // No further overlap
          if (label_room) begin
            issue_kind = ACT_FINISH;
            take_c     = 1'b1;
          end
        end else if (free_count == 10'd0) begin
          // A drop waits for passes in flight, which may free a record, and for
          // a cycle without another drop so that no pulse is lost.
          if (label_room && !pass_pending && !close_waiting && !enc_dropped && !run_lost) begin
            issue_kind = ACT_DROP;
            take_c     = 1'b1;
            orphan_now = 1'b1;
          end
        end else if (slot_ok && label_room && !open_pending) begin
          issue_kind   = ACT_OPEN;
          issue_object = free_head;
          take_c       = 1'b1;
        end
      end else if (!c_ready && (runs_done || p_behind)) begin
        // End of line, or the encoder past the previous-line run
        if (p_ready) begin
          if (tag_valid && p_head.object == work_tag) begin
            issue_kind = ACT_PASS_WORK;
            take_p     = 1'b1;
          end else if (p_slot && close_room) begin
            issue_kind = ACT_PASS;
            take_p     = 1'b1;
          end
        end else if (p_none) begin
          if (!write_back_done) begin
            if (slot_ok) begin
              issue_kind = ACT_WRITE_BACK;
            end
          end else if (expire_any) begin
            if (slot_ok) begin
              issue_kind   = ACT_FREE;
              issue_object = merge_absorbed[merge_head[3:0]];
              free_now     = 1'b1;
            end
          end else if (pipe_empty && c_label == c_fill && !close_full && !close_waiting) begin
            advance = 1'b1;
          end
        end
      end
    end
  end

  assign ot_read = reads_table(issue_kind);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      c_started       <= 1'b0;
      work_tag        <= 9'd0;
      tag_valid       <= 1'b0;
      write_back_done <= 1'b0;
      p_issued        <= 9'd0;
      c_issued        <= 9'd0;
      merge_valid     <= '0;
      merge_head      <= 5'd0;
      merge_middle    <= 5'd0;
      merge_tail      <= 5'd0;
      for (int s = 0; s < 3; s++) begin
        act_kind[s] <= ACT_NONE;
      end
    end else begin
      phase <= !phase;

      act_kind[0] <= issue_kind;
      act_kind[1] <= act_kind[0];
      act_kind[2] <= act_kind[1];

      // The work tag is also the survivor of the run being linked.
      if (issue_kind == ACT_EXTEND || issue_kind == ACT_EXTEND_WORK) begin
        c_started <= 1'b1;
        work_tag  <= p_head.object;
        tag_valid <= 1'b1;
      end
      if (take_c) begin
        c_started <= 1'b0;
      end
      // An opened number is known only when the free list pops it, and no
      // previous-line run can name it, so the tag is simply dropped.
      if (issue_kind == ACT_OPEN || issue_kind == ACT_WRITE_BACK) begin
        tag_valid <= 1'b0;
      end
      if (issue_kind == ACT_WRITE_BACK) begin
        write_back_done <= 1'b1;
      end

      if (merge_now) begin
        merge_valid[merge_tail[3:0]] <= 1'b1;
        merge_tail                   <= merge_tail + 5'd1;
      end
      if (free_now) begin
        merge_valid[merge_head[3:0]] <= 1'b0;
        merge_head                   <= merge_head + 5'd1;
      end

      if (c_read || init_write) begin
        c_issued <= c_issued + 9'd1;
      end
      if (p_read) begin
        p_issued <= p_issued + 9'd1;
      end

      if (advance) begin
        p_issued        <= 9'd0;
        c_issued        <= 9'd0;
        write_back_done <= 1'b0;
        merge_middle    <= merge_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    act_object[0] <= issue_object;
    act_object[1] <= act_object[0];
    act_object[2] <= act_object[1];
    act_pass      <= {act_pass[1:0], issue_pass};
  end

  // Entries that named the absorbed number as survivor now name the new one,
  // so every lookup takes one step.
  always_comb begin
    for (int i = 0; i < MergeSlots; i++) begin
      merge_load[i] = merge_now && merge_tail[3:0] == 4'(i);
    end
  end

  for (genvar i = 0; i < MergeSlots; i++) begin : g_merge
    logic       absorbed_gclk;
    logic       survivor_gclk;
    logic [8:0] absorbed_q;
    logic [8:0] survivor_q;

    clock_gate u_absorbed_gate (
      .clk         (clk),
      .enable      (merge_load[i]),
      .test_enable (test_enable),
      .gclk        (absorbed_gclk)
    );

    always_ff @(posedge absorbed_gclk) begin
      absorbed_q <= p_head.object;
    end

    clock_gate u_survivor_gate (
      .clk         (clk),
      .enable      (merge_load[i] || (merge_now && merge_match[i])),
      .test_enable (test_enable),
      .gclk        (survivor_gclk)
    );

    always_ff @(posedge survivor_gclk) begin
      survivor_q <= work_tag;
    end

    assign merge_absorbed[i] = absorbed_q;
    assign merge_survivor[i] = survivor_q;
  end

  // RECORD UPDATE
  // The action in its third stage meets its record in the table's output
  // register.

  action_kind_t run3_kind;
  logic [8:0]  run3_object;
  logic        run3_pass;
  record_t     rec;
  record_t     work;
  logic [61:0] work_fields;
  record_t     raw;
  logic        raw_same;
  logic        stale;
  logic        stale_pass;
  logic        stale_free;
  logic        next_pass;
  logic        next_free;

  logic        is_extend;
  logic        is_merge;
  logic        is_open;
  logic        is_pass;
  logic        work_update;
  record_t     base;
  logic        base_same;
  logic        rec_same;
  logic        close_now;
  logic        closing;
  logic        close_defer;
  logic        push;
  logic        s3_write;
  logic [8:0]  s3_addr;
  logic [63:0] s3_data;
  logic        s3_from_work;
  logic        s3_link_only;
  logic [8:0]  s3_link;
  record_t     passed;

  assign run3_kind   = act_kind[2];
  assign run3_object = act_object[2];
  assign run3_pass   = act_pass[2];
  assign finish_now  = run3_kind == ACT_FINISH || run3_kind == ACT_OPEN || run3_kind == ACT_DROP;

  // FORWARDING
  // An action reads its record one cycle before the previous action writes
  // it. After a pass the word read is passed once more, and after a free it
  // reads as free. A record written back from the working register is never
  // read in that cycle, because the walk holds such an action for one slot.
  assign raw      = ot_rdata;
  assign raw_same = raw.state[0] == walk_par;
  assign stale    = s3_write && reads_table(act_kind[0]) && s3_addr == act_object[0];

  always_comb begin
    rec = raw;
    if (stale_pass) begin
      if (raw_same) begin
        rec.cnt_prev = raw.cnt_prev - 8'd1;
      end else begin
        rec.cnt_cur = raw.cnt_cur - 8'd1;
      end
    end
    if (stale_free) begin
      rec.state = 2'b00;
    end
  end

  assign is_extend   = run3_kind == ACT_EXTEND;
  assign is_merge    = run3_kind == ACT_MERGE;
  assign is_open     = run3_kind == ACT_OPEN;
  assign is_pass     = run3_kind == ACT_PASS;
  assign work_update = is_extend || run3_kind == ACT_EXTEND_WORK || is_merge || is_open;
  assign base        = (is_extend || is_pass) ? rec : work;
  assign base_same   = base.state[0] == walk_par;
  assign rec_same    = rec.state[0] == walk_par;

  // Counts
  // One adder serves the unpassed count of every action: an extension takes
  // off a passed run, a merge adds the absorbed record's unpassed runs, and
  // a pass takes off one. The other adder counts the current-line runs.
  logic [7:0]  prev_a;
  logic [7:0]  prev_b;
  logic        prev_carry;
  logic [7:0]  prev_sum;
  logic [7:0]  cur_a;
  logic [7:0]  cur_b;
  logic        cur_carry;
  logic [7:0]  cur_sum;

  always_comb begin
    prev_a     = base_same ? base.cnt_prev : base.cnt_cur;
    prev_b     = 8'd0;
    prev_carry = 1'b0;
    if (is_merge) begin
      prev_b     = rec_same ? rec.cnt_prev : rec.cnt_cur;
      prev_carry = !run3_pass;
    end else if (run3_pass || is_pass || run3_kind == ACT_PASS_WORK) begin
      prev_b = 8'hff;
    end
    cur_a     = base_same ? base.cnt_cur : 8'd0;
    cur_b     = (is_merge && rec_same) ? rec.cnt_cur : 8'd0;
    cur_carry = is_merge ? rec_same : base_same;
  end

  assign prev_sum = prev_a + prev_b + {7'd0, prev_carry};
  assign cur_sum  = cur_a + cur_b + {7'd0, cur_carry};

  // Union of x spans and rejects. A new object is the union with an empty record.
  logic [10:0] union_min_a;
  logic [10:0] union_max_a;
  logic [7:0]  union_rej_a;
  logic [10:0] union_min_b;
  logic [10:0] union_max_b;
  logic [7:0]  union_rej_b;
  logic [10:0] union_min;
  logic [10:0] union_max;
  logic [7:0]  union_rejects;

  assign union_min_a = base.x_min | {11{is_open}};
  assign union_max_a = base.x_max & ~{11{is_open}};
  assign union_rej_a = base.rejects & ~{8{is_open}};
  assign union_min_b = is_merge ? rec.x_min : c_work.x_start;
  assign union_max_b = is_merge ? rec.x_max : c_work.x_end;
  assign union_rej_b = is_merge ? rec.rejects : c_work.rejects;

  assign union_min     = union_min_b < union_min_a ? union_min_b : union_min_a;
  assign union_max     = union_max_b > union_max_a ? union_max_b : union_max_a;
  assign union_rejects = add_saturated(union_rej_a, union_rej_b);

  // Earlier t_first
  // Every live t_first lies in the 2^16 ticks up to the previous line's time
  // p, so the order on that circle decides: a value above p wraps and is the
  // older one, otherwise the smaller one is.
  logic        rec_wraps;
  logic        work_wraps;
  logic        rec_older;

  assign rec_wraps  = rec.t_first > prev_time[15:0];
  assign work_wraps = work.t_first > prev_time[15:0];
  assign rec_older  = (rec_wraps == work_wraps) ? rec.t_first < work.t_first : rec_wraps;

  // Pass of a previous-line run
  always_comb begin
    passed = rec;
    if (rec_same) begin
      passed.cnt_prev = prev_sum;
    end else begin
      passed.cnt_cur = prev_sum;
    end
  end

  assign closing     = !rec_same && rec.cnt_cur == 8'd0;
  assign close_defer = is_pass && closing && close_full && !close_pop;
  assign close_now   = (is_pass && closing && !close_defer) || run3_kind == ACT_CLOSE;

  always_comb begin
    s3_write     = 1'b0;
    s3_addr      = run3_object;
    s3_from_work = 1'b0;
    push         = 1'b0;
    case (run3_kind)
      ACT_PASS: begin
        s3_write = !close_defer;
        push     = close_now;
      end
      ACT_CLOSE: begin
        s3_write = 1'b1;
        push     = 1'b1;
      end
      ACT_EXTEND, ACT_OPEN, ACT_WRITE_BACK: begin
        s3_write     = work_valid;
        s3_addr      = work_id;
        s3_from_work = 1'b1;
      end
      ACT_MERGE, ACT_FREE: begin
        s3_write = 1'b1;
        push     = run3_kind == ACT_FREE;
      end
      default: begin
      end
    endcase
  end

  // A freed or merged record, and every record written at reset, holds only a link.
  assign s3_link_only = init_write || push || is_merge;
  assign s3_link      = init_write ? init_index + 9'd1 : (is_merge ? work_id : free_head);
  assign s3_data      = s3_from_work ? work : passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_id    <= 9'd0;
      next_pass  <= 1'b0;
      next_free  <= 1'b0;
      stale_pass <= 1'b0;
      stale_free <= 1'b0;
      free_head  <= 9'd0;
      free_next  <= 9'd1;
      free_known <= 1'b1;
      free_count <= 10'd512;
    end else begin
      next_pass  <= stale && is_pass && !push;
      next_free  <= stale && push;
      stale_pass <= next_pass;
      stale_free <= next_free;
      if (stale) begin
        assert (is_pass || push);
      end
      assert (!(close_defer && close_waiting));
      assert (!p_arrive || (phase && !p_next_valid));

      case (run3_kind)
        ACT_PASS: begin
          assert (rec.state[1]);
        end
        ACT_PASS_WORK: begin
          assert (work_valid && work.state[0] == walk_par);
        end
        ACT_EXTEND: begin
          assert (rec.state[1]);
          work_valid <= 1'b1;
          work_id    <= run3_object;
        end
        ACT_EXTEND_WORK: begin
          assert (work_valid && work.state[1]);
        end
        ACT_MERGE: begin
          assert (rec.state[1] && work_valid);
        end
        ACT_OPEN: begin
          assert (free_known || run3_object == free_head);
          assert (run3_object != free_head || rec.state == 2'b00);
          work_valid <= 1'b1;
          work_id    <= free_head;
        end
        ACT_WRITE_BACK: begin
          work_valid <= 1'b0;
        end
        ACT_FREE: begin
          assert (rec.state == 2'b01);
        end
        ACT_CLOSE: begin
          assert (rec.state[1] && closing && !close_full);
        end
        default: begin
        end
      endcase

      // FREE LIST
      // A push writes the old head into the record, so the head's successor
      // is known after it. A pop takes the successor from the record that the
      // open read, unless a push came in between.
      if (push) begin
        free_head  <= run3_object;
        free_next  <= free_head;
        free_known <= 1'b1;
        free_count <= free_count + 10'd1;
      end else if (is_open) begin
        free_head  <= free_known ? free_next : rec[8:0];
        free_next  <= rec[8:0];
        free_known <= free_known && run3_object == free_next;
        free_count <= free_count - 10'd1;
      end
    end
  end

  // WORKING RECORD
  // The working record always has runs in the current line, so its state is
  // not stored. A new object has cnt_prev at -1 because no previous-line run
  // is left.
  logic [7:0]  work_cnt_prev;
  logic [37:0] work_span;           // cnt_cur, x span and rejects
  logic [15:0] work_t_first;
  logic        cnt_prev_gclk;
  logic        span_gclk;
  logic        t_first_gclk;

  assign work_fields = {work_cnt_prev, work_span, work_t_first};
  assign work        = {1'b1, walk_par, work_fields};

  clock_gate u_cnt_prev_gate (
    .clk         (clk),
    .enable      (work_update || run3_kind == ACT_PASS_WORK),
    .test_enable (test_enable),
    .gclk        (cnt_prev_gclk)
  );

  always_ff @(posedge cnt_prev_gclk) begin
    work_cnt_prev <= is_open ? 8'hff : prev_sum;
  end

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (work_update),
    .test_enable (test_enable),
    .gclk        (span_gclk)
  );

  always_ff @(posedge span_gclk) begin
    work_span <= {is_open ? 8'd0 : cur_sum, union_min, union_max, union_rejects};
  end

  clock_gate u_t_first_gate (
    .clk         (clk),
    .enable      (is_extend || (is_merge && rec_older) || is_open),
    .test_enable (test_enable),
    .gclk        (t_first_gclk)
  );

  always_ff @(posedge t_first_gclk) begin
    work_t_first <= is_open ? open_time : rec.t_first;
  end

  // LABEL WRITES
  // A label goes out in its record update unless an encoder write holds the
  // write bus. Then it waits here, in run order.

  logic [9:0]  label_queue [2];
  logic        label_rd;
  logic        label_wr;
  logic [9:0]  label_new;
  logic        label_push;

  always_comb begin
    label_new = {work_id, 1'b0};
    if (run3_kind == ACT_OPEN) begin
      label_new = {free_head, 1'b0};
    end else if (run3_kind == ACT_DROP) begin
      label_new = 10'd1;
    end
  end

  assign label_want  = label_count != 2'd0 || finish_now;
  assign label_value = label_count != 2'd0 ? label_queue[label_rd] : label_new;
  assign label_run   = c_run[c_label[1:0]];
  assign label_push  = finish_now && !(label_go && label_count == 2'd0);
  assign label_wr    = label_rd ^ label_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_rd    <= 1'b0;
      label_count <= 2'd0;
    end else begin
      if (label_go && label_count != 2'd0) begin
        label_rd <= !label_rd;
      end
      label_count <= label_count + {1'b0, label_push} - {1'b0, label_go && label_count != 2'd0};
      assert (!(label_push && label_count == 2'd2 && !label_go));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_label
    logic       label_gclk;
    logic [9:0] label_q;

    clock_gate u_label_gate (
      .clk         (clk),
      .enable      (label_push && label_wr == 1'(k)),
      .test_enable (test_enable),
      .gclk        (label_gclk)
    );

    always_ff @(posedge label_gclk) begin
      label_q <= label_new;
    end

    assign label_queue[k] = label_q;
  end

  // OBJECT TABLE PORT

  assign init_write = init_busy && !hold;
  assign init_index = c_issued;

  always_comb begin
    ot_en    = init_write || s3_write || ot_read;
    ot_we    = init_write || s3_write;
    ot_addr  = issue_object;
    ot_wdata = s3_link_only ? {1'b0, is_merge && !init_write, 53'd0, s3_link} : s3_data;
    if (init_write) begin
      ot_addr = init_index;
    end else if (s3_write) begin
      ot_addr = s3_addr;
    end
  end

  // After reset every record is written free and linked to the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      ready     <= 1'b0;
    end else begin
      if (init_write && init_index == 9'd511) begin
        init_busy <= 1'b0;
      end
      ready <= !init_busy;
    end
  end

  // CLOSES
  // A close keeps the 16 stored bits of t_first and whether they lie above the
  // previous line's time. The walk does not advance while a close waits, so
  // the previous line's time still rebuilds the full t_first at the output.

  logic [10:0] cf_x_min;
  logic [10:0] cf_x_max;
  logic [7:0]  cf_rejects;
  logic [15:0] cf_t_first;
  logic        cf_borrow;

  assign close_pop = close_valid && close_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_full    <= 1'b0;
      close_waiting <= 1'b0;
      object_closed <= 1'b0;
      merge_dropped <= 1'b0;
      run_dropped   <= 1'b0;
    end else begin
      if (close_now) begin
        close_full <= 1'b1;
      end else if (close_pop) begin
        close_full <= 1'b0;
      end
      if (close_defer) begin
        close_waiting <= 1'b1;
      end else if (issue_kind == ACT_CLOSE) begin
        close_waiting <= 1'b0;
      end
      object_closed <= close_pop;
      merge_dropped <= merge_lost_now;
      run_dropped   <= enc_dropped || run_lost || orphan_now;
    end
  end

  logic defer_gclk;
  logic close_gclk;

  clock_gate u_defer_gate (
    .clk         (clk),
    .enable      (close_defer),
    .test_enable (test_enable),
    .gclk        (defer_gclk)
  );

  always_ff @(posedge defer_gclk) begin
    close_object <= run3_object;
  end

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (test_enable),
    .gclk        (close_gclk)
  );

  always_ff @(posedge close_gclk) begin
    cf_x_min   <= rec.x_min;
    cf_x_max   <= rec.x_max;
    cf_rejects <= rec.rejects;
    cf_t_first <= rec.t_first;
    cf_borrow  <= rec_wraps;
  end

  assign close_valid   = close_full;
  assign close_x_min   = cf_x_min;
  assign close_x_max   = cf_x_max;
  assign close_rejects = cf_rejects;
  assign close_t_first = {prev_time[23:16] - {7'd0, cf_borrow}, cf_t_first};
  assign close_t_last  = prev_time;

  assign objects_open = free_count != 10'd512;

  assign busy = ahead != 2'd0
             || held
             || !pipe_empty
             || c_label != c_fill
             || close_full
             || close_waiting;

endmodule
