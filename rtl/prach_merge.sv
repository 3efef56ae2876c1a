// Merge of detections across adjacent beams into run reports.
module prach_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  input  logic [3:0]  queue_count,
  input  logic [31:0] event_counts,
  output logic        counts_take,
  output logic        report_push,
  output logic [63:0] report_word
);

  // DETECTION WORD
  logic        word_valid;
  logic [63:0] word;
  logic        word_end;
  logic        word_take;
  logic        word_clk;

  assign word_end = word[63];

  // ISSUE
  // An operation is issued only while the queue can take every report still
  // in flight, so a report is never pushed into a full queue. An end word
  // issues one flush for each open run and then the end report.
  logic       op_valid;
  logic       room;
  logic       issue;
  logic       issue_detect;
  logic       issue_flush;
  logic       issue_close;
  logic       flush_left;

  assign room = queue_count < 4'd7 || (queue_count == 4'd7 && !op_valid);
  assign issue = word_valid && room;
  assign issue_detect = issue && !word_end;
  assign issue_flush = issue && word_end && flush_left;
  assign issue_close = issue && word_end && !flush_left;

  assign det_ready = rst_n && (!word_valid || issue_detect);
  assign word_take = det_valid && det_ready;

  prach_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (word_take),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_take) begin
      word_valid <= 1'b1;
    end else if (issue_detect || issue_close) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    word <= det_data;
  end

  // RUN TABLE
  // Entry: valid, first, last, best, advance, power
  logic [63:0]       run_valid;
  logic [63:0][48:0] run_data;
  logic [49:0]       next_entry;
  logic              op_write;
  logic [5:0]        op_index;
  logic [63:0]       op_select;     // one-hot of op_index
  logic [63:0]       write_select;

  assign write_select = op_write ? op_select : '0;

  for (genvar i = 0; i < 64; i++) begin : g_run
    logic        run_clk;
    logic        valid;
    logic [48:0] data;

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= next_entry[49];
      end
    end

    always_ff @(posedge run_clk) begin
      data <= next_entry[48:0];
    end

    assign run_valid[i] = valid;
    assign run_data[i] = data;
  end

  // OPEN RUNS
  // The table's valid bits with the operation in flight applied, which is
  // what the table holds in the next cycle. A detection always leaves its
  // entry open and a flush always closes it.
  logic        op_end;
  logic        op_flush;
  logic [63:0] open_runs;

  always_comb begin
    if (op_write && op_flush) begin
      open_runs = run_valid & ~op_select;
    end else if (op_write) begin
      open_runs = run_valid | op_select;
    end else begin
      open_runs = run_valid;
    end
  end

  // READ
  // The entry to read is held as a one-hot select, so the 64-way read needs
  // no select decode. A detection word loads its window. An end word loads
  // the lowest open run, counting the detection issued with the take, and
  // each flush loads the lowest run still open after it. An empty select
  // means that no run is left, and the end report goes next.
  logic [63:0] read_select;
  logic [63:0] next_select;
  logic [63:0] flush_candidates;
  logic [63:0] lowest_open;
  logic        select_clk;
  logic [49:0] stored_entry;
  logic [5:0]  read_index;
  logic        bypass;
  logic [49:0] read_entry;

  always_comb begin
    if (issue_flush) begin
      flush_candidates = open_runs & ~read_select;
    end else if (issue_detect) begin
      flush_candidates = open_runs | read_select;
    end else begin
      flush_candidates = open_runs;
    end
  end

  assign lowest_open = flush_candidates & (~flush_candidates + 64'd1);

  always_comb begin
    if (issue_flush || det_data[63]) begin
      next_select = lowest_open;
    end else begin
      next_select = 64'd1 << det_data[57:52];
    end
  end

  prach_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (word_take || issue_flush),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select <= next_select;
  end

  assign flush_left = read_select != '0;

  always_comb begin
    stored_entry = '0;
    read_index = '0;
    for (int i = 0; i < 64; i++) begin
      stored_entry = stored_entry | ({50{read_select[i]}} & {run_valid[i], run_data[i]});
      read_index = read_index | ({6{read_select[i]}} & 6'(i));
    end
  end

  assign bypass = (read_select & write_select) != '0;
  assign read_entry = bypass ? next_entry : stored_entry;

  // OPERATION REGISTER
  logic [63:0] op_word;
  logic [49:0] op_entry;
  logic        op_clk;

  prach_clock_gate u_gate_op (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge op_clk) begin
    op_end <= issue_close;
    op_flush <= issue_flush;
    op_index <= read_index;
    op_select <= read_select;
    op_word <= word;
    op_entry <= read_entry;
  end

  // UPDATE
  logic [1:0]  op_occasion;
  logic [2:0]  op_beam;
  logic [7:0]  op_advance;
  logic [31:0] op_power;
  logic        entry_valid;
  logic [2:0]  entry_first;
  logic [2:0]  entry_last;
  logic [2:0]  entry_best;
  logic [7:0]  entry_advance;
  logic [31:0] entry_power;
  logic        adjacent;
  logic        stronger;
  logic        report_run;

  assign op_occasion = op_word[62:61];
  assign op_beam = op_word[60:58];
  assign op_advance = op_word[51:44];
  assign op_power = op_word[31:0];
  assign {entry_valid, entry_first, entry_last, entry_best, entry_advance, entry_power} = op_entry;

  // Beam 0 never extends a run, so beams 7 and 0 stay apart
  assign adjacent = entry_valid && op_beam != 3'd0 && entry_last == op_beam - 3'd1;
  assign stronger = op_power > entry_power;

  always_comb begin
    if (op_flush) begin
      next_entry = {1'b0, entry_first, entry_last, entry_best, entry_advance, entry_power};
    end else if (adjacent && stronger) begin
      next_entry = {1'b1, entry_first, op_beam, op_beam, op_advance, op_power};
    end else if (adjacent) begin
      next_entry = {1'b1, entry_first, op_beam, entry_best, entry_advance, entry_power};
    end else begin
      next_entry = {1'b1, op_beam, op_beam, op_beam, op_advance, op_power};
    end
  end

  assign op_write = op_valid && !op_end;
  assign report_run = op_valid && !op_end && entry_valid && (op_flush || !adjacent);

  // REPORTS
  logic [6:0] runs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runs <= '0;
    end else if (counts_take) begin
      runs <= '0;
    end else if (report_run && runs != 7'h7f) begin
      runs <= runs + 7'd1;
    end
  end

  assign counts_take = op_valid && op_end;
  assign report_push = report_run || counts_take;
  assign report_word = op_end
    ? {1'b1, 1'b0, op_occasion, runs, op_word[60:51], event_counts, 11'd0}
    : {1'b0, 1'b0, op_occasion, op_index, entry_best, entry_first, entry_last, entry_advance, entry_power, 5'd0};

endmodule
