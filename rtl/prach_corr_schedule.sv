// Detection sequencing: job schedule, overrun and the detection words.
module prach_corr_schedule
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OCCASION EVENTS
  input  logic        open_now,
  input  logic        replace_now,
  input  logic        close_now,
  input  logic [1:0]  occasion_last,     // F - 1 of the occasion copy
  input  logic [3:0]  incomplete,
  input  logic        drained,

  // DETECTION ENGINE
  output logic        detection_load,
  output logic        start,
  output logic        abort,
  output logic [1:0]  job_occasion,
  output logic [2:0]  job_beam,
  input  logic        loading,
  input  logic        done,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [5:0]  hit_preamble,
  input  logic [7:0]  hit_advance,
  input  logic [31:0] hit_power,

  // DETECTION WORDS
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data
);

  localparam int TIMER_BITS = $clog2(JOB_CYCLES);
  localparam logic [5:0] NONE_LOST = 6'd32;

  // CLOSE SNAPSHOT
  // The map holds the last beam of a closed occasion two cycles after the
  // close, and an opening beam clears it one cycle after it arrives.
  logic close_delay;
  logic close_snap;
  logic replace_snap;
  logic snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_delay <= 1'b0;
      close_snap <= 1'b0;
      replace_snap <= 1'b0;
    end else begin
      close_delay <= close_now;
      close_snap <= close_delay;
      replace_snap <= replace_now;
    end
  end

  assign snapshot = close_snap || replace_snap;

  // PENDING DETECTION
  // The newest closed occasion waits here for the detection before it.
  logic       pending_valid;
  logic       pending_snapped;
  logic       pending_lost;
  logic [1:0] pending_last;
  logic [3:0] pending_incomplete;
  logic       context_active;
  logic       closing;
  logic       begin_lost;
  logic       begin_pending;
  logic       begin_now;

  // LOST OCCASIONS
  // A close while an occasion waits means that an opening has come between
  // the two and overwritten the waiting one's accumulation. That occasion
  // moves to this queue, and later sends its end markers with every job lost,
  // in close order and ahead of the newest one. An opening ends the running
  // detection's reads, so what remains is one job and its output stalls, and
  // openings come at least C cycles apart. The queue holds one close for
  // every C cycles of a job's slot and 448 cycles of stalls, 32 at LANES = 2.
  localparam int LOST_DEPTH = (JOB_CYCLES + 448) / C;
  localparam int LOST_POINTER = $clog2(LOST_DEPTH);

  logic [LOST_DEPTH-1:0][1:0] lost_last;
  logic [LOST_DEPTH-1:0][3:0] lost_incomplete;
  logic [LOST_POINTER-1:0]    lost_head;
  logic [LOST_POINTER-1:0]    lost_tail;
  logic [LOST_POINTER:0]      lost_count;
  logic                       lost_waiting;
  logic                       lost_push;

  assign closing = close_now || replace_now;
  assign lost_waiting = lost_count != '0;
  assign begin_lost = lost_waiting && !context_active;
  assign begin_pending = !lost_waiting && pending_valid && pending_snapped && !context_active && (pending_lost || drained);
  assign begin_now = begin_lost || begin_pending;
  assign detection_load = begin_now;
  assign lost_push = closing && pending_valid && !begin_pending && (lost_count != (LOST_POINTER + 1)'(LOST_DEPTH) || begin_lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_snapped <= 1'b0;
      pending_lost <= 1'b0;
      pending_last <= '0;
      pending_incomplete <= '0;
    end else if (closing) begin
      pending_valid <= 1'b1;
      pending_snapped <= 1'b0;
      pending_lost <= replace_now;
      pending_last <= occasion_last;
    end else begin
      if (begin_pending) begin
        pending_valid <= 1'b0;
      end
      if (open_now) begin
        pending_lost <= 1'b1;
      end
      if (snapshot) begin
        pending_snapped <= 1'b1;
        pending_incomplete <= incomplete;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_head <= '0;
      lost_tail <= '0;
      lost_count <= '0;
    end else begin
      if (lost_push) begin
        lost_tail <= (lost_tail == LOST_POINTER'(LOST_DEPTH - 1)) ? '0 : lost_tail + 1'b1;
      end
      if (begin_lost) begin
        lost_head <= (lost_head == LOST_POINTER'(LOST_DEPTH - 1)) ? '0 : lost_head + 1'b1;
      end
      if (lost_push && !begin_lost) begin
        lost_count <= lost_count + 1'b1;
      end else if (begin_lost && !lost_push) begin
        lost_count <= lost_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lost_push) begin
      lost_last[lost_tail] <= pending_last;
      lost_incomplete[lost_tail] <= pending_incomplete;
    end
  end

  // SCHEDULE
  logic [1:0]            context_last;
  logic [3:0]            context_incomplete;
  logic [5:0]            lost_from;     // first job lost to an overrun
  logic [5:0]            job;
  logic [5:0]            job_end;
  logic [TIMER_BITS-1:0] timer;
  logic                  started;       // the job of this slot has started
  logic                  running;
  logic                  stall;
  logic                  in_schedule;
  logic [5:0]            lost_now;
  logic [1:0]            marker;
  logic                  marker_go;
  logic                  marker_wait;
  logic                  skid_valid;    // the output holds two words

  // The timer stops while the output is full and a hit or marker waits for
  // it, so a blocked engine still gets its whole slot.
  assign job_end = {3'({1'b0, context_last} + 2'd1), 3'd0};
  assign stall = skid_valid && (hit_valid || marker_wait);
  assign in_schedule = context_active && job < job_end;
  assign start = in_schedule && timer == '0 && job < lost_from && !stall && !open_now;
  assign abort = open_now && running && loading;
  assign lost_now = started && !abort ? job + 6'd1 : job;
  assign job_occasion = job[4:3];
  assign job_beam = job[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_active <= 1'b0;
      context_last <= '0;
      context_incomplete <= '0;
      lost_from <= NONE_LOST;
      job <= '0;
      timer <= '0;
      started <= 1'b0;
      marker <= '0;
    end else if (begin_lost) begin
      context_active <= 1'b1;
      context_last <= lost_last[lost_head];
      context_incomplete <= lost_incomplete[lost_head];
      lost_from <= 6'd0;
      job <= '0;
      timer <= '0;
      started <= 1'b0;
      marker <= '0;
    end else if (begin_pending) begin
      context_active <= 1'b1;
      context_last <= pending_last;
      context_incomplete <= pending_incomplete;
      lost_from <= pending_lost || open_now ? 6'd0 : NONE_LOST;
      job <= '0;
      timer <= '0;
      started <= 1'b0;
      marker <= '0;
    end else begin
      if (in_schedule && !stall) begin
        if (timer == TIMER_BITS'(JOB_CYCLES - 1)) begin
          timer <= '0;
          job <= job + 6'd1;
          started <= 1'b0;
        end else begin
          timer <= timer + 1'b1;
        end
      end
      if (start) begin
        started <= 1'b1;
      end
      if (open_now && context_active && lost_now < lost_from) begin
        lost_from <= lost_now;
      end
      if (marker_go) begin
        marker <= marker + 2'd1;
        if (marker == context_last) begin
          context_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done || abort) begin
      running <= 1'b0;
    end
  end

  // END MARKERS
  // FDM occasion f is finished once its last job is done or lost and the
  // engine holds no more of its hits.
  logic [5:0]  marker_job;
  logic        marker_lost;
  logic        marker_ready;
  logic [7:0]  lost_beams;

  assign marker_job = {1'b0, marker, 3'd7};
  assign marker_lost = lost_from <= marker_job;
  assign marker_ready = !running && !hit_valid && (marker_lost || job > marker_job || (job == marker_job && started));
  assign marker_wait = context_active && marker_ready;
  assign marker_go = marker_wait && !skid_valid;
  assign hit_ready = !skid_valid && !marker_go;

  for (genvar b = 0; b < BEAMS; b++) begin : g_lost
    assign lost_beams[b] = {1'b0, marker, 3'(b)} >= lost_from;
  end

  // DETECTION WORDS
  logic [63:0] word;
  logic        push;

  always_comb begin
    word = '0;
    if (marker_go) begin
      word[63] = 1'b1;
      word[62:61] = marker;
      word[60] = context_incomplete[marker];
      word[59] = marker_lost;
      word[58:51] = lost_beams;
    end else begin
      word[62:61] = job_occasion;
      word[60:58] = job_beam;
      word[57:52] = hit_preamble;
      word[51:44] = hit_advance;
      word[31:0] = hit_power;
    end
  end

  assign push = marker_go || (hit_valid && hit_ready);

  // OUTPUT PORT
  // det_ready is registered at the port, so whether an offered word was taken
  // is known only in the cycle after the offer. The head is therefore offered
  // in every other cycle and held until it is known to be taken, which keeps
  // a word from being lost or taken twice. The skid entry takes the next word
  // while the head waits.
  logic        ready_seen;              // det_ready of the previous cycle
  logic        offered;                 // det_valid of the previous cycle
  logic        head_valid;
  logic        taken;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        head_next;
  logic [63:0] skid_data;

  assign taken = offered && ready_seen;
  assign head_free = !head_valid || taken;
  assign head_load = head_free && (skid_valid || push);
  assign skid_load = push && !head_free;
  assign head_next = head_free ? skid_valid || push : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      offered <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      ready_seen <= det_ready;
      offered <= det_valid;
      head_valid <= head_next;
      det_valid <= head_next && !det_valid;
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (head_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  prach_corr_register #(
    .WIDTH (64)
  ) u_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (head_load),
    .d       (skid_valid ? skid_data : word),
    .q       (det_data)
  );

  prach_corr_register #(
    .WIDTH (64)
  ) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (skid_load),
    .d       (word),
    .q       (skid_data)
  );

  // CHECKS
  // The checks start after the first reset, because the state before it is arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(det_valid && offered));
      assert (!(push && skid_valid));
      assert (!(skid_valid && !head_valid));
    end
  end

endmodule
