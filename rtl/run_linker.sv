// Run linker that joins the runs of consecutive lines of one view into objects and closes them.
module run_linker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        run_valid,
  input  logic        run_buffer,
  input  logic [7:0]  run_index,
  input  logic [10:0] run_x_start,
  input  logic [10:0] run_x_end,
  input  logic [7:0]  run_rejects,
  input  logic [23:0] run_time,
  input  logic        desc_valid,
  input  logic        desc_buffer,
  input  logic [8:0]  desc_count,
  input  logic        enc_dropped,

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
    logic [8:0]  label;
    logic [7:0]  zero;
    logic        orphan;
  } entry_t;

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
    ACT_FREE
  } action_kind_t;

  typedef struct packed {
    logic [8:0]   object;
    logic [8:0]   label;
    logic         pass;
    logic [7:0]   index;
    logic [10:0]  x_start;
    logic [10:0]  x_end;
    logic [7:0]   rejects;
  } action_t;

  function automatic logic [7:0] add_saturated(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // LINE SLOTS
  // Slot s holds the run count and line time of the line whose sequence number
  // is s mod 4. ahead counts the descriptors received for the walked line and
  // the lines after it.

  logic [1:0]  walk_seq;
  logic        walk_par;
  logic [2:0]  ahead;
  logic        skip_odd;
  logic [8:0]  slot_count [4];
  logic [23:0] slot_time [4];
  logic [1:0]  intake_seq;
  logic [8:0]  walk_count;
  logic [23:0] walk_time;
  logic        advance;
  logic        arrive;
  logic        arrive_full;
  logic        fill;

  assign walk_par   = walk_seq[0];
  assign intake_seq = walk_seq + ahead[1:0];
  assign walk_count = slot_count[walk_seq];
  assign walk_time  = slot_time[walk_seq];

  // WALK COUNTERS
  logic [8:0]  prev_count;
  logic [23:0] prev_time;
  logic [8:0]  p_issued;
  logic [8:0]  p_taken;
  logic [8:0]  cur_written;
  logic [8:0]  next_written;
  logic [8:0]  c_issued;
  logic [8:0]  c_taken;

  // INTAKE AND HOLDING QUEUE

  logic [8:0]  intake_count;
  logic        intake_par;

  logic [1:0]  queue_seq [4];
  logic [7:0]  queue_index [4];
  logic [29:0] queue_run [4];
  logic [1:0]  queue_rd;
  logic [1:0]  queue_wr;
  logic [2:0]  queue_count;

  logic [1:0]  head_dist;
  logic        head_free;
  logic        new_free;
  logic        run_take;
  logic        run_direct;
  logic        queue_pop;
  logic        queue_push;
  logic        run_lost;
  logic        enc_write;
  logic        enc_next;
  logic        enc_buf;
  logic [7:0]  enc_index;
  logic [29:0] enc_run;
  logic [8:0]  desc_total;
  logic        write_q;
  logic        write_buf_q;
  logic        write_dist_q;
  logic [7:0]  write_index_q;
  logic [29:0] write_run_q;

  // A run of the line after the walked one goes into the buffer that still
  // holds the previous line, so it waits until that entry has been read.
  assign head_dist = queue_seq[queue_rd] - walk_seq;
  assign head_free = head_dist == 2'd0
                  || (head_dist == 2'd1
                      && ({1'b0, queue_index[queue_rd]} < p_issued
                          || {1'b0, queue_index[queue_rd]} >= prev_count));
  assign new_free  = ahead == 3'd0
                  || (ahead == 3'd1 && (intake_count < p_issued || intake_count >= prev_count));

  // Runs three or more lines ahead of the walk are dropped. A run is stored at
  // the count of runs taken so far in its line, so a drop leaves no hole.
  assign run_take   = run_valid && ahead <= 3'd2;
  assign run_direct = run_take && queue_count == 3'd0 && new_free;
  assign queue_pop  = queue_count != 3'd0 && head_free;
  assign queue_push = run_take && !run_direct && (queue_count != 3'd4 || queue_pop);
  assign run_lost   = run_valid && !run_direct && !queue_push;

  assign enc_write = run_direct || queue_pop;
  assign enc_next  = queue_pop ? head_dist[0] : ahead[0];
  assign enc_buf   = queue_pop ? queue_seq[queue_rd][0] : intake_seq[0];
  assign enc_index = queue_pop ? queue_index[queue_rd] : intake_count[7:0];
  assign enc_run   = queue_pop ? queue_run[queue_rd] : {run_x_start, run_x_end, run_rejects};

  assign desc_total  = intake_count + {8'd0, run_direct || queue_push};
  assign arrive      = desc_valid && ahead != 3'd4;
  assign arrive_full = desc_valid && ahead == 3'd4;

  // With four lines pending, further lines are empty. Two empty lines after
  // an empty line change nothing, so they are dropped in pairs.
  assign fill = advance && (skip_odd ^ arrive_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_count <= 9'd0;
      intake_par   <= 1'b0;
      queue_rd     <= 2'd0;
      queue_wr     <= 2'd0;
      queue_count  <= 3'd0;
      ahead        <= 3'd0;
      skip_odd     <= 1'b0;
    end else begin
      if (run_direct || queue_push) begin
        intake_count <= intake_count + 9'd1;
      end
      if (desc_valid) begin
        intake_count <= 9'd0;
        intake_par   <= !intake_par;
      end

      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      if (queue_push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

      ahead    <= ahead + {2'd0, arrive} - {2'd0, advance} + {2'd0, fill};
      skip_odd <= advance ? 1'b0 : skip_odd ^ arrive_full;

      if (run_valid) begin
        assert (run_buffer == intake_par && {1'b0, run_index} >= intake_count);
      end
      if (desc_valid) begin
        assert (desc_buffer == intake_par && desc_count >= desc_total);
      end
    end
  end

  // The chosen write goes to the port one cycle later. The entry check used
  // reads issued before the decision, so it still holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= enc_write;
    end
  end

  always_ff @(posedge clk) begin
    write_buf_q   <= enc_buf;
    write_dist_q  <= enc_next && !advance;
    write_index_q <= enc_index;
    write_run_q   <= enc_run;
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_seq[queue_wr]   <= intake_seq;
      queue_index[queue_wr] <= intake_count[7:0];
      queue_run[queue_wr]   <= {run_x_start, run_x_end, run_rejects};
    end
    if ((run_valid || desc_valid) && ahead != 3'd4) begin
      slot_time[intake_seq] <= run_time;
    end
    if (arrive) begin
      slot_count[intake_seq] <= desc_total;
    end
    if (fill) begin
      slot_count[walk_seq] <= 9'd0;
    end
  end

  // LINE BUFFER PORTS
  // Encoder writes first, then label writes, then the walk's reads.

  logic        c_read;
  logic        p_read;
  logic        c_read_want;
  logic        p_read_want;
  logic [2:0]  c_flight;
  logic [2:0]  p_flight;
  logic [2:0]  c_count;
  logic [2:0]  p_count;
  logic [2:0]  label_count;
  logic        label_pop;
  logic [7:0]  label_index [4];
  logic [47:0] label_entry [4];
  logic [1:0]  label_rd;
  logic [1:0]  label_wr;

  logic [1:0]  lb_en;
  logic [1:0]  lb_we;
  logic [7:0]  lb_addr [2];
  logic [47:0] lb_wdata [2];
  logic [47:0] lb_rdata [2];

  logic [2:0]  read_valid [2];
  logic [2:0]  read_cur [2];

  assign c_read_want = ready && c_issued < cur_written && {1'b0, c_count} + {1'b0, c_flight} < 4'd4;
  assign p_read_want = ready && p_issued < prev_count && {1'b0, p_count} + {1'b0, p_flight} < 4'd4;

  always_comb begin
    c_read    = 1'b0;
    p_read    = 1'b0;
    label_pop = 1'b0;
    for (int b = 0; b < 2; b++) begin
      lb_en[b]    = 1'b0;
      lb_we[b]    = 1'b0;
      lb_addr[b]  = c_issued[7:0];
      lb_wdata[b] = label_entry[label_rd];
      if (write_q && write_buf_q == b[0]) begin
        lb_en[b]    = 1'b1;
        lb_we[b]    = 1'b1;
        lb_addr[b]  = write_index_q;
        lb_wdata[b] = {write_run_q, 18'd0};
      end else if (walk_par == b[0]) begin
        if (label_count != 3'd0) begin
          lb_en[b]   = 1'b1;
          lb_we[b]   = 1'b1;
          lb_addr[b] = label_index[label_rd];
          label_pop  = 1'b1;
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
  assign lb0_wdata   = lb_wdata[0];
  assign lb1_en      = lb_en[1];
  assign lb1_we      = lb_we[1];
  assign lb1_addr    = lb_addr[1];
  assign lb1_wdata   = lb_wdata[1];
  assign lb_rdata[0] = lb0_rdata;
  assign lb_rdata[1] = lb1_rdata;

  // Each read is tagged until its word is in the wrapper's output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        read_valid[b] <= 3'b000;
        read_cur[b]   <= 3'b000;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_valid[b] <= {read_valid[b][1:0], lb_en[b] && !lb_we[b]};
        read_cur[b]   <= {read_cur[b][1:0], c_read && walk_par == b[0]};
      end
    end
  end

  always_comb begin
    c_flight = 3'd0;
    p_flight = 3'd0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 3; s++) begin
        c_flight = c_flight + {2'd0, read_valid[b][s] && read_cur[b][s]};
        p_flight = p_flight + {2'd0, read_valid[b][s] && !read_cur[b][s]};
      end
    end
  end

  logic   c_arrive;
  logic   p_arrive;
  entry_t c_word;
  entry_t p_word;

  assign c_arrive = (read_valid[0][2] && read_cur[0][2]) || (read_valid[1][2] && read_cur[1][2]);
  assign p_arrive = (read_valid[0][2] && !read_cur[0][2]) || (read_valid[1][2] && !read_cur[1][2]);
  assign c_word   = (read_valid[0][2] && read_cur[0][2]) ? lb_rdata[0] : lb_rdata[1];
  assign p_word   = (read_valid[0][2] && !read_cur[0][2]) ? lb_rdata[0] : lb_rdata[1];

  // MERGE TABLE

  logic [31:0] merge_valid;
  logic [31:0] merge_par;
  logic [8:0]  merge_absorbed [32];
  logic [8:0]  merge_survivor [32];
  logic        merge_full;
  logic [4:0]  merge_slot;
  logic [31:0] expire;
  logic        expire_any;
  logic [4:0]  expire_slot;
  logic        merge_now;
  logic        free_now;

  assign merge_full = &merge_valid;
  assign expire     = merge_valid & (merge_par ^ {32{walk_par}});
  assign expire_any = |expire;

  always_comb begin
    merge_slot  = 5'd0;
    expire_slot = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (!merge_valid[i]) begin
        merge_slot = 5'(i);
      end
      if (expire[i]) begin
        expire_slot = 5'(i);
      end
    end
  end

  // LOOKAHEAD
  // Current-line runs and previous-line runs in x order. A previous-line run
  // keeps its label resolved through the merge table, and every merge renames
  // the absorbed number in place.

  logic [10:0] cq_x_start [4];
  logic [10:0] cq_x_end [4];
  logic [7:0]  cq_rejects [4];
  logic [1:0]  cq_rd;
  logic [1:0]  cq_wr;

  logic [10:0] pq_x_start [4];
  logic [10:0] pq_x_end [4];
  logic [8:0]  pq_object [4];
  logic [3:0]  pq_orphan;
  logic [1:0]  pq_rd;
  logic [1:0]  pq_wr;

  logic        take_c;
  logic        take_p;
  logic [8:0]  survivor;
  logic [8:0]  arrive_object;
  logic [8:0]  arrive_mapped;
  logic [8:0]  merge_hit;
  logic        merge_any;

  // An absorbed number is in at most one entry, so the hits are ORed.
  always_comb begin
    merge_hit = 9'd0;
    merge_any = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (merge_valid[i] && merge_absorbed[i] == p_word.label) begin
        merge_hit = merge_hit | merge_survivor[i];
        merge_any = 1'b1;
      end
    end
  end

  assign arrive_object = merge_any ? merge_hit : p_word.label;

  assign arrive_mapped = (merge_now && arrive_object == pq_object[pq_rd]) ? survivor : arrive_object;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_rd   <= 2'd0;
      cq_wr   <= 2'd0;
      c_count <= 3'd0;
      pq_rd   <= 2'd0;
      pq_wr   <= 2'd0;
      p_count <= 3'd0;
    end else begin
      if (c_arrive) begin
        cq_wr <= cq_wr + 2'd1;
      end
      if (take_c) begin
        cq_rd <= cq_rd + 2'd1;
      end
      c_count <= c_count + {2'd0, c_arrive} - {2'd0, take_c};
      if (p_arrive) begin
        pq_wr <= pq_wr + 2'd1;
      end
      if (take_p) begin
        pq_rd <= pq_rd + 2'd1;
      end
      p_count <= p_count + {2'd0, p_arrive} - {2'd0, take_p};
    end
  end

  always_ff @(posedge clk) begin
    if (c_arrive) begin
      cq_x_start[cq_wr] <= c_word.x_start;
      cq_x_end[cq_wr]   <= c_word.x_end;
      cq_rejects[cq_wr] <= c_word.rejects;
    end
    if (merge_now) begin
      for (int i = 0; i < 4; i++) begin
        if (pq_object[i] == pq_object[pq_rd]) begin
          pq_object[i] <= survivor;
        end
      end
    end
    if (p_arrive) begin
      pq_x_start[pq_wr] <= p_word.x_start;
      pq_x_end[pq_wr]   <= p_word.x_end;
      pq_object[pq_wr]  <= arrive_mapped;
      pq_orphan[pq_wr]  <= p_word.orphan;
    end
  end

  // WALK
  // One action a cycle. Actions that use the object table start only in even
  // slots: the read goes out at issue and the write three cycles later, so
  // reads and writes never meet and only the previous action's write has to
  // be forwarded.

  action_kind_t issue_kind;
  action_kind_t act_kind [3];
  action_t     issue;
  action_t [2:0] act;
  logic        phase;
  logic        c_started;
  logic        work_tag_valid;
  logic [8:0]  work_tag;
  logic        write_back_done;
  logic        merge_lost_now;
  logic        orphan_now;
  logic        ot_read;

  logic        c_ready;
  logic        p_ready;
  logic        p_none;
  logic        runs_done;
  logic        slot_ok;
  logic        close_room;
  logic        label_room;
  logic        open_pending;
  logic        pass_pending;
  logic        pipe_empty;
  logic [2:0]  close_pending;
  logic [2:0]  label_pending;
  logic [2:0]  close_count;
  logic        close_stage_valid;

  logic [10:0] c_x_start;
  logic [10:0] c_x_end;
  logic [7:0]  c_rejects;
  logic [10:0] p_x_start;
  logic [10:0] p_x_end;
  logic [8:0]  p_object;
  logic        p_orphan;
  logic        p_pass;

  logic [8:0]  free_head;
  logic [8:0]  free_next;
  logic        free_known;
  logic [9:0]  free_count;

  assign c_x_start = cq_x_start[cq_rd];
  assign c_x_end   = cq_x_end[cq_rd];
  assign c_rejects = cq_rejects[cq_rd];
  assign p_x_start = pq_x_start[pq_rd];
  assign p_x_end   = pq_x_end[pq_rd];
  assign p_object  = pq_object[pq_rd];
  assign p_orphan  = pq_orphan[pq_rd];
  assign p_pass    = p_x_end <= c_x_end;

  assign c_ready   = c_count != 3'd0;
  assign p_ready   = p_count != 3'd0;
  assign p_none    = p_taken == prev_count;
  assign runs_done = ahead != 3'd0 && c_taken == walk_count;
  assign slot_ok   = !phase;

  // PENDING ACTIONS
  // Counted from the next pipeline contents and registered, which keeps the
  // adders out of the walk decision. A pass holds its close slot until the
  // close stage, closing or not.
  action_kind_t next_kind [4];
  logic [2:0]   close_next;
  logic [2:0]   label_next;
  logic         open_next;
  logic         pass_next;
  logic         empty_next;

  always_comb begin
    next_kind[0] = issue_kind;
    next_kind[1] = act_kind[0];
    next_kind[2] = act_kind[1];
    next_kind[3] = act_kind[2];
    close_next   = {2'd0, next_kind[3] == ACT_PASS};
    label_next   = 3'd0;
    open_next    = 1'b0;
    pass_next    = 1'b0;
    empty_next   = 1'b1;
    for (int s = 0; s < 3; s++) begin
      close_next = close_next + {2'd0, next_kind[s] == ACT_PASS};
      label_next = label_next + {2'd0, next_kind[s] == ACT_FINISH
                                     || next_kind[s] == ACT_OPEN
                                     || next_kind[s] == ACT_DROP};
      open_next  = open_next || next_kind[s] == ACT_OPEN;
      pass_next  = pass_next || next_kind[s] == ACT_PASS;
      empty_next = empty_next && next_kind[s] == ACT_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 3'd0;
      label_pending <= 3'd0;
      open_pending  <= 1'b0;
      pass_pending  <= 1'b0;
      pipe_empty    <= 1'b1;
    end else begin
      close_pending <= close_next;
      label_pending <= label_next;
      open_pending  <= open_next;
      pass_pending  <= pass_next;
      pipe_empty    <= empty_next;
    end
  end

  assign close_room = {1'b0, close_count} + {1'b0, close_pending} < 4'd4;
  assign label_room = {1'b0, label_count} + {1'b0, label_pending} < 4'd4;

  always_comb begin
    issue_kind     = ACT_NONE;
    issue          = '0;
    issue.object   = p_object;
    issue.label    = survivor;
    issue.pass     = p_pass;
    issue.index    = c_taken[7:0];
    issue.x_start  = c_x_start;
    issue.x_end    = c_x_end;
    issue.rejects  = c_rejects;
    take_c         = 1'b0;
    take_p         = 1'b0;
    merge_now      = 1'b0;
    merge_lost_now = 1'b0;
    orphan_now     = 1'b0;
    free_now       = 1'b0;
    advance        = 1'b0;

    if (ready) begin
      if (p_ready && p_orphan) begin
        take_p = 1'b1;
      end else if (c_ready && (p_ready || p_none)) begin
        if (p_ready && p_x_end < c_x_start) begin
          // Previous-line run ending before this run
          if (work_tag_valid && p_object == work_tag) begin
            issue_kind = ACT_PASS_WORK;
            take_p     = 1'b1;
          end else if (slot_ok && close_room) begin
            issue_kind = ACT_PASS;
            take_p     = 1'b1;
          end
        end else if (p_ready && p_x_start <= c_x_end) begin
          // Overlapping previous-line run
          if (!c_started) begin
            if (work_tag_valid && p_object == work_tag) begin
              issue_kind = ACT_EXTEND_WORK;
              take_p     = p_pass;
            end else if (slot_ok) begin
              issue_kind = ACT_EXTEND;
              take_p     = p_pass;
            end
          end else if (p_object == survivor) begin
            if (p_pass) begin
              issue_kind = ACT_PASS_WORK;
              take_p     = 1'b1;
            end else if (label_room) begin
              issue_kind = ACT_FINISH;
              take_c     = 1'b1;
            end
          end else if (merge_full) begin
            if (p_pass) begin
              if (slot_ok && close_room) begin
                issue_kind     = ACT_PASS;
                take_p         = 1'b1;
                merge_lost_now = 1'b1;
              end
            end else if (label_room) begin
              issue_kind     = ACT_FINISH;
              take_c         = 1'b1;
              merge_lost_now = 1'b1;
            end
          end else if (slot_ok) begin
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
          // a cycle without an encoder drop so that no pulse is lost.
          if (label_room && !pass_pending && !enc_dropped && !run_lost) begin
            issue_kind = ACT_DROP;
            take_c     = 1'b1;
            orphan_now = 1'b1;
          end
        end else if (slot_ok && label_room && !open_pending) begin
          issue_kind   = ACT_OPEN;
          issue.object = free_head;
          take_c       = 1'b1;
        end
      end else if (!c_ready && runs_done) begin
        // End of line
        if (p_ready) begin
          if (work_tag_valid && p_object == work_tag) begin
            issue_kind = ACT_PASS_WORK;
            take_p     = 1'b1;
          end else if (slot_ok && close_room) begin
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
              issue.object = merge_absorbed[expire_slot];
              free_now     = 1'b1;
            end
          end else if (pipe_empty && label_count == 3'd0) begin
            advance = 1'b1;
          end
        end
      end
    end
  end

  assign ot_read = issue_kind == ACT_PASS
                || issue_kind == ACT_EXTEND
                || issue_kind == ACT_MERGE
                || issue_kind == ACT_OPEN
                || issue_kind == ACT_FREE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      c_started       <= 1'b0;
      survivor        <= 9'd0;
      work_tag_valid  <= 1'b0;
      work_tag        <= 9'd0;
      write_back_done <= 1'b0;
      walk_seq        <= 2'd0;
      prev_count      <= 9'd0;
      prev_time       <= 24'd0;
      p_issued        <= 9'd0;
      p_taken         <= 9'd0;
      cur_written     <= 9'd0;
      next_written    <= 9'd0;
      c_issued        <= 9'd0;
      c_taken         <= 9'd0;
      merge_valid     <= 32'd0;
      merge_par       <= 32'd0;
      for (int s = 0; s < 3; s++) begin
        act_kind[s] <= ACT_NONE;
      end
    end else begin
      phase <= !phase;

      act_kind[0] <= issue_kind;
      act_kind[1] <= act_kind[0];
      act_kind[2] <= act_kind[1];

      if (issue_kind == ACT_EXTEND || issue_kind == ACT_EXTEND_WORK) begin
        c_started <= 1'b1;
        survivor  <= p_object;
      end
      if (take_c) begin
        c_started <= 1'b0;
      end
      if (issue_kind == ACT_EXTEND) begin
        work_tag_valid <= 1'b1;
        work_tag       <= p_object;
      end
      // An opened number is known only when the free list pops it, and no
      // previous-line run can name it, so the tag is simply dropped.
      if (issue_kind == ACT_OPEN || issue_kind == ACT_WRITE_BACK) begin
        work_tag_valid <= 1'b0;
      end
      if (issue_kind == ACT_WRITE_BACK) begin
        write_back_done <= 1'b1;
      end

      if (merge_now) begin
        merge_valid[merge_slot] <= 1'b1;
        merge_par[merge_slot]   <= walk_par;
      end
      if (free_now) begin
        merge_valid[expire_slot] <= 1'b0;
      end

      if (c_read) begin
        c_issued <= c_issued + 9'd1;
      end
      if (p_read) begin
        p_issued <= p_issued + 9'd1;
      end
      if (take_c) begin
        c_taken <= c_taken + 9'd1;
      end
      if (take_p) begin
        p_taken <= p_taken + 9'd1;
      end
      if (write_q && !write_dist_q) begin
        cur_written <= {1'b0, write_index_q} + 9'd1;
      end
      if (write_q && write_dist_q) begin
        next_written <= {1'b0, write_index_q} + 9'd1;
      end

      if (advance) begin
        walk_seq        <= walk_seq + 2'd1;
        prev_count      <= walk_count;
        prev_time       <= walk_time;
        p_issued        <= 9'd0;
        p_taken         <= 9'd0;
        c_issued        <= 9'd0;
        c_taken         <= 9'd0;
        cur_written     <= (write_q && write_dist_q) ? {1'b0, write_index_q} + 9'd1 : next_written;
        next_written    <= 9'd0;
        write_back_done <= 1'b0;
      end
    end
  end

  // Entries that named the absorbed number as survivor now name the new one,
  // so every lookup takes one step.
  always_ff @(posedge clk) begin
    act[0] <= issue;
    act[1] <= act[0];
    act[2] <= act[1];
  end

  always_ff @(posedge clk) begin
    if (merge_now) begin
      for (int i = 0; i < 32; i++) begin
        if (merge_valid[i] && merge_survivor[i] == p_object) begin
          merge_survivor[i] <= survivor;
        end
      end
      merge_absorbed[merge_slot] <= p_object;
      merge_survivor[merge_slot] <= survivor;
    end
  end

  // RECORD UPDATE
  // The action in its third stage meets its record in the table's output
  // register, or in the last write when that write went out after the read.

  action_kind_t run3_kind;
  logic [8:0]  run2_object;
  action_t     run3;
  record_t     rec;
  record_t     work;
  logic        work_valid;
  logic [8:0]  work_id;
  logic        forward;
  logic        last_valid;
  logic [8:0]  last_addr;
  logic [63:0] last_data;

  record_t     base;
  record_t     extended;
  record_t     folded;
  record_t     passed;
  record_t     opened;
  logic        close_now;
  logic        push;
  logic        s3_write;
  logic [8:0]  s3_addr;
  logic [63:0] s3_data;
  logic [63:0] free_word;
  logic        label_push;
  logic [47:0] label_word;

  logic        init_busy;
  logic [8:0]  init_index;
  logic        init_write;

  assign run3_kind = act_kind[2];
  assign run2_object = act[1].object;
  assign run3      = act[2];
  assign rec       = forward ? last_data : ot_rdata;
  assign free_word = {55'd0, free_head};

  // Extension by the current run
  always_comb begin
    base     = run3_kind == ACT_EXTEND ? rec : work;
    extended = base;
    if (base.state[0] != walk_par) begin
      extended.state    = {1'b1, walk_par};
      extended.cnt_prev = base.cnt_cur;
      extended.cnt_cur  = 8'd0;
    end else begin
      extended.cnt_cur = base.cnt_cur + 8'd1;
    end
    extended.x_min    = run3.x_start < base.x_min ? run3.x_start : base.x_min;
    extended.x_max    = run3.x_end > base.x_max ? run3.x_end : base.x_max;
    extended.rejects  = add_saturated(base.rejects, run3.rejects);
    extended.cnt_prev = extended.cnt_prev - {7'd0, run3.pass};
  end

  // Merge of the absorbed record into the survivor
  logic [7:0]  unpassed;
  logic [7:0]  current;
  logic [15:0] age_work;
  logic [15:0] age_rec;

  always_comb begin
    if (rec.state[0] == walk_par) begin
      unpassed = rec.cnt_prev + 8'd1;
      current  = rec.cnt_cur + 8'd1;
    end else begin
      unpassed = rec.cnt_cur + 8'd1;
      current  = 8'd0;
    end
    age_work         = prev_time[15:0] - work.t_first;
    age_rec          = prev_time[15:0] - rec.t_first;
    folded           = work;
    folded.cnt_prev  = work.cnt_prev + unpassed - {7'd0, run3.pass};
    folded.cnt_cur   = work.cnt_cur + current;
    folded.x_min     = rec.x_min < work.x_min ? rec.x_min : work.x_min;
    folded.x_max     = rec.x_max > work.x_max ? rec.x_max : work.x_max;
    folded.rejects   = add_saturated(work.rejects, rec.rejects);
    folded.t_first   = age_rec > age_work ? rec.t_first : work.t_first;
  end

  // Pass of a previous-line run
  always_comb begin
    passed    = rec;
    close_now = 1'b0;
    if (rec.state[0] == walk_par) begin
      passed.cnt_prev = rec.cnt_prev - 8'd1;
    end else if (rec.cnt_cur == 8'd0) begin
      close_now = run3_kind == ACT_PASS;
    end else begin
      passed.cnt_cur = rec.cnt_cur - 8'd1;
    end
  end

  // New object. cnt_prev holds -1 because no previous-line run is left.
  always_comb begin
    opened.state    = {1'b1, walk_par};
    opened.cnt_prev = 8'hff;
    opened.cnt_cur  = 8'd0;
    opened.x_min    = run3.x_start;
    opened.x_max    = run3.x_end;
    opened.rejects  = run3.rejects;
    opened.t_first  = walk_time[15:0];
  end

  always_comb begin
    s3_write   = 1'b0;
    s3_addr    = run3.object;
    s3_data    = passed;
    push       = 1'b0;
    label_push = 1'b0;
    label_word = {run3.x_start, run3.x_end, run3.rejects, run3.label, 9'd0};
    case (run3_kind)
      ACT_PASS: begin
        s3_write = 1'b1;
        if (close_now) begin
          s3_data = free_word;
          push    = 1'b1;
        end
      end
      ACT_EXTEND, ACT_WRITE_BACK: begin
        s3_write = work_valid;
        s3_addr  = work_id;
        s3_data  = work;
      end
      ACT_OPEN: begin
        s3_write   = work_valid;
        s3_addr    = work_id;
        s3_data    = work;
        label_push = 1'b1;
        label_word = {run3.x_start, run3.x_end, run3.rejects, free_head, 9'd0};
      end
      ACT_MERGE: begin
        s3_write = 1'b1;
        s3_data  = {2'b01, 53'd0, run3.label};
      end
      ACT_FREE: begin
        s3_write = 1'b1;
        s3_data  = free_word;
        push     = 1'b1;
      end
      ACT_FINISH: begin
        label_push = 1'b1;
      end
      ACT_DROP: begin
        label_push = 1'b1;
        label_word = {run3.x_start, run3.x_end, run3.rejects, 9'd0, 9'd1};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_id    <= 9'd0;
      forward    <= 1'b0;
      last_valid <= 1'b0;
      last_addr  <= 9'd0;
      free_head  <= 9'd0;
      free_next  <= 9'd1;
      free_known <= 1'b1;
      free_count <= 10'd512;
    end else begin
      forward <= last_valid && last_addr == run2_object;
      if (ot_en && ot_we) begin
        last_valid <= 1'b1;
        last_addr  <= ot_addr;
      end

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
          work_id    <= run3.object;
        end
        ACT_EXTEND_WORK: begin
          assert (work_valid && work.state[1]);
        end
        ACT_MERGE: begin
          assert (rec.state[1] && work_valid);
        end
        ACT_OPEN: begin
          assert (free_known || run3.object == free_head);
          assert (run3.object != free_head || rec.state == 2'b00);
          work_valid <= 1'b1;
          work_id    <= free_head;
        end
        ACT_WRITE_BACK: begin
          work_valid <= 1'b0;
        end
        ACT_FREE: begin
          assert (rec.state == 2'b01);
        end
        default: begin
        end
      endcase

      // FREE LIST
      // A push writes the old head into the record, so the head's successor
      // is known after it. A pop takes the successor from the record that the
      // open read, unless a push came in between.
      if (push) begin
        free_head  <= run3.object;
        free_next  <= free_head;
        free_known <= 1'b1;
        free_count <= free_count + 10'd1;
      end else if (run3_kind == ACT_OPEN) begin
        free_head  <= free_known ? free_next : rec[8:0];
        free_next  <= rec[8:0];
        free_known <= free_known && run3.object == free_next;
        free_count <= free_count - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ot_en && ot_we) begin
      last_data <= ot_wdata;
    end
    case (run3_kind)
      ACT_EXTEND, ACT_EXTEND_WORK: begin
        work <= extended;
      end
      ACT_PASS_WORK: begin
        work.cnt_prev <= work.cnt_prev - 8'd1;
      end
      ACT_MERGE: begin
        work <= folded;
      end
      ACT_OPEN: begin
        work <= opened;
      end
      default: begin
      end
    endcase
  end

  // LABEL WRITES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_rd    <= 2'd0;
      label_wr    <= 2'd0;
      label_count <= 3'd0;
    end else begin
      if (label_push) begin
        label_wr <= label_wr + 2'd1;
      end
      if (label_pop) begin
        label_rd <= label_rd + 2'd1;
      end
      label_count <= label_count + {2'd0, label_push} - {2'd0, label_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (label_push) begin
      label_index[label_wr] <= run3.index;
      label_entry[label_wr] <= label_word;
    end
  end

  // OBJECT TABLE PORT

  assign init_write = init_busy && !hold;

  always_comb begin
    ot_en    = init_write || s3_write || ot_read;
    ot_we    = init_write || s3_write;
    ot_addr  = issue.object;
    ot_wdata = s3_data;
    if (init_write) begin
      ot_addr  = init_index;
      ot_wdata = {55'd0, init_index + 9'd1};
    end else if (s3_write) begin
      ot_addr = s3_addr;
    end
  end

  // After reset every record is written free and linked to the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_index <= 9'd0;
      ready      <= 1'b0;
    end else begin
      if (init_write) begin
        init_index <= init_index + 9'd1;
        if (init_index == 9'd511) begin
          init_busy <= 1'b0;
        end
      end
      ready <= !init_busy;
    end
  end

  // CLOSES
  // t_first is rebuilt from its 16 stored bits and the previous line's time.

  logic [10:0] cs_x_min;
  logic [10:0] cs_x_max;
  logic [7:0]  cs_rejects;
  logic [15:0] cs_t_first;
  logic [23:0] cs_t_last;
  logic [15:0] cs_age;

  logic [10:0] cf_x_min [4];
  logic [10:0] cf_x_max [4];
  logic [7:0]  cf_rejects [4];
  logic [23:0] cf_t_first [4];
  logic [23:0] cf_t_last [4];
  logic [1:0]  cf_rd;
  logic [1:0]  cf_wr;
  logic        close_pop;

  assign cs_age    = cs_t_last[15:0] - cs_t_first;
  assign close_pop = close_valid && close_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage_valid <= 1'b0;
      cf_rd             <= 2'd0;
      cf_wr             <= 2'd0;
      close_count       <= 3'd0;
      object_closed     <= 1'b0;
      merge_dropped     <= 1'b0;
      run_dropped       <= 1'b0;
    end else begin
      close_stage_valid <= close_now;
      if (close_stage_valid) begin
        cf_wr <= cf_wr + 2'd1;
      end
      if (close_pop) begin
        cf_rd <= cf_rd + 2'd1;
      end
      close_count   <= close_count + {2'd0, close_stage_valid} - {2'd0, close_pop};
      object_closed <= close_pop;
      merge_dropped <= merge_lost_now;
      run_dropped   <= enc_dropped || run_lost || orphan_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      cs_x_min   <= rec.x_min;
      cs_x_max   <= rec.x_max;
      cs_rejects <= rec.rejects;
      cs_t_first <= rec.t_first;
      cs_t_last  <= prev_time;
    end
    if (close_stage_valid) begin
      cf_x_min[cf_wr]   <= cs_x_min;
      cf_x_max[cf_wr]   <= cs_x_max;
      cf_rejects[cf_wr] <= cs_rejects;
      cf_t_first[cf_wr] <= cs_t_last - {8'd0, cs_age};
      cf_t_last[cf_wr]  <= cs_t_last;
    end
  end

  assign close_valid   = close_count != 3'd0;
  assign close_x_min   = cf_x_min[cf_rd];
  assign close_x_max   = cf_x_max[cf_rd];
  assign close_rejects = cf_rejects[cf_rd];
  assign close_t_first = cf_t_first[cf_rd];
  assign close_t_last  = cf_t_last[cf_rd];

  assign busy = ahead != 3'd0
             || write_q
             || queue_count != 3'd0
             || !pipe_empty
             || label_count != 3'd0
             || close_count != 3'd0
             || close_stage_valid;

endmodule
