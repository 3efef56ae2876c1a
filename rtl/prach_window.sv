// Cyclic-shift window test over the power delay profile, two bins a cycle.
module prach_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        setup,
  input  logic [7:0]  ncs,
  input  logic        run,

  output logic        bins_valid,
  output logic [6:0]  bins_pair,
  input  logic        power_valid,
  input  logic [31:0] power_first,
  input  logic [31:0] power_second,
  input  logic [39:0] level,

  output logic        push_first,
  output logic [45:0] entry_first,      // preamble, advance, power
  output logic        push_second,
  output logic [45:0] entry_second,
  input  logic        pop,
  output logic        finished
);

  localparam int DEPTH = 8;             // hit queue entries
  localparam int DELAY = 6;             // bin pair issue to its power
  localparam logic [7:0] FLUSH = 8'd128;

  localparam logic [1:0] SEG_WINDOW = 2'd0;
  localparam logic [1:0] SEG_GAP = 2'd1;
  localparam logic [1:0] SEG_NONE = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] window;
    logic [7:0] boundary;               // lag at which the segment ends
  } segment_t;

  // WINDOW COUNT
  // Window v >= 1 starts at lag 139 - v Ncs and exists while that lag is at
  // least Ncs, up to window 63. The last one is found by stepping down from
  // lag 139 once a cycle during the IDFT.
  logic [7:0] shift;
  logic       silent;
  logic [7:0] last_lag;
  logic [5:0] last_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
      silent <= 1'b1;
      last_lag <= '0;
      last_window <= '0;
    end else if (setup) begin
      shift <= (ncs == '0) ? 8'd139 : ncs;
      silent <= ncs > 8'd139;
      last_lag <= 8'd139;
      last_window <= '0;
    end else if (last_window != 6'd63 && {1'b0, last_lag} >= {shift, 1'b0}) begin
      last_lag <= last_lag - shift;
      last_window <= last_window + 6'd1;
    end
  end

  // BOUNDARIES
  // Bin n lies at or past the start of lag L exactly when 256 L <= 139 n + 69,
  // the same test as n >= floor((256 L + 69) / 139). The order of segments is
  // window 0, a gap, then windows W-1 down to 1, which ends at lag 139 (bin 256).
  function automatic logic crosses(input segment_t segment, input logic [15:0] position);
    return segment.kind != SEG_NONE && {segment.boundary, 8'h00} <= position;
  endfunction

  function automatic segment_t following(input segment_t segment);
    segment_t next;
    next = segment;
    if (segment.kind == SEG_GAP) begin
      next.kind = SEG_WINDOW;
      next.window = last_window;
      next.boundary = segment.boundary + shift;
    end else if (segment.window == 6'd0) begin
      next.kind = (last_window == 6'd0) ? SEG_NONE : SEG_GAP;
      next.boundary = last_lag;
    end else if (segment.window == 6'd1) begin
      next.kind = SEG_NONE;
    end else begin
      next.window = segment.window - 6'd1;
      next.boundary = segment.boundary + shift;
    end
    return next;
  endfunction

  // PAIR DECODE
  // The boundaries of the next pair are decoded a cycle ahead into a
  // register, so the credit test and the read issue start from flops.
  typedef struct packed {
    logic       valid;
    logic       read;
    logic       cross_first;
    logic       cross_second;
    logic       close_first;
    logic       close_second;
    logic [7:0] slot;
  } pair_t;

  logic        decoding;
  logic        scanned;
  logic [7:0]  slot;
  logic [15:0] position;               // 139 n + 69 for the first bin of the pair
  segment_t    segment;
  segment_t    middle;
  segment_t    after;
  pair_t       decoded;
  pair_t       ahead;
  logic        advance;
  logic [3:0]  occupancy;              // queued hits plus closes in flight
  logic [1:0]  closes;
  logic        go;

  always_comb begin
    decoded.valid = 1'b1;
    decoded.read = slot != FLUSH;
    decoded.slot = slot;
    decoded.cross_first = crosses(segment, position);
    middle = decoded.cross_first ? following(segment) : segment;
    decoded.cross_second = crosses(middle, position + 16'd139);
    after = decoded.cross_second ? following(middle) : middle;
    decoded.close_first = decoded.cross_first && segment.kind == SEG_WINDOW;
    decoded.close_second = decoded.cross_second && middle.kind == SEG_WINDOW;
  end

  assign advance = decoding && (!ahead.valid || go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      slot <= '0;
      position <= '0;
      segment.kind <= SEG_NONE;
      segment.window <= '0;
      segment.boundary <= '0;
    end else if (run) begin
      decoding <= 1'b1;
      slot <= '0;
      position <= 16'd69;
      segment.kind <= silent ? SEG_NONE : SEG_WINDOW;
      segment.window <= '0;
      segment.boundary <= shift;
    end else if (advance) begin
      slot <= slot + 8'd1;
      position <= position + 16'd278;
      segment <= after;
      if (slot == FLUSH)
        decoding <= 1'b0;
    end
  end

  // PAIR ISSUE
  assign closes = 2'(ahead.close_first) + 2'(ahead.close_second);
  assign go = ahead.valid && (5'(occupancy) + 5'(closes) <= 5'(DEPTH));
  assign bins_valid = go && ahead.read;
  assign bins_pair = ahead.slot[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
      scanned <= 1'b0;
    end else if (run) begin
      ahead <= '0;
      scanned <= 1'b0;
    end else begin
      if (advance)
        ahead <= decoded;
      else if (go)
        ahead.valid <= 1'b0;
      if (go && !ahead.read)
        scanned <= 1'b1;
    end
  end

  // ALIGNMENT
  pair_t delayed [DELAY];
  pair_t issued;
  pair_t current;

  always_comb begin
    issued = ahead;
    issued.valid = go;
  end

  assign current = delayed[DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++)
        delayed[stage] <= '0;
    end else begin
      delayed[0] <= issued;
      for (int stage = 1; stage < DELAY; stage++)
        delayed[stage] <= delayed[stage-1];
    end
  end

  // PEAK TRACKING
  // The running peak keeps the lowest bin among equal powers, so a later bin
  // replaces it only when strictly higher.
  logic [31:0] best_power;
  logic [7:0]  best_bin;
  logic [7:0]  start_bin;
  logic [5:0]  next_window;            // window that the next close belongs to
  logic [7:0]  first_bin;
  logic [7:0]  second_bin;
  logic [31:0] middle_power;
  logic [7:0]  middle_bin;
  logic [7:0]  middle_start;
  logic [5:0]  middle_window;
  logic [31:0] after_power;
  logic [7:0]  after_bin;
  logic [7:0]  after_start;
  logic [5:0]  after_window;
  logic        track_clk;

  function automatic logic [5:0] window_after(input logic [5:0] window);
    return (window == 6'd0) ? last_window : window - 6'd1;
  endfunction

  assign first_bin = {current.slot[6:0], 1'b0};
  assign second_bin = {current.slot[6:0], 1'b1};

  always_comb begin
    if (current.cross_first || power_first > best_power) begin
      middle_power = power_first;
      middle_bin = first_bin;
    end else begin
      middle_power = best_power;
      middle_bin = best_bin;
    end
    middle_start = current.cross_first ? first_bin : start_bin;
    middle_window = current.close_first ? window_after(next_window) : next_window;

    if (current.cross_second || power_second > middle_power) begin
      after_power = power_second;
      after_bin = second_bin;
    end else begin
      after_power = middle_power;
      after_bin = middle_bin;
    end
    after_start = current.cross_second ? second_bin : middle_start;
    after_window = current.close_second ? window_after(middle_window) : middle_window;
  end

  prach_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (run | current.valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (run) begin
      best_power <= '0;
      best_bin <= '0;
      start_bin <= '0;
      next_window <= '0;
    end else begin
      best_power <= after_power;
      best_bin <= after_bin;
      start_bin <= after_start;
      next_window <= after_window;
    end
  end

  // CLOSED WINDOWS
  typedef struct packed {
    logic [5:0]  window;
    logic [7:0]  start;
    logic [7:0]  bin;
    logic [31:0] power;
  } result_t;

  logic    result_first_valid;
  logic    result_second_valid;
  result_t result_first;
  result_t result_second;
  logic    result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_first_valid <= 1'b0;
      result_second_valid <= 1'b0;
    end else begin
      result_first_valid <= current.valid && current.close_first;
      result_second_valid <= current.valid && current.close_second;
    end
  end

  prach_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (current.valid & (current.close_first | current.close_second)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_first.window <= next_window;
    result_first.start <= start_bin;
    result_first.bin <= best_bin;
    result_first.power <= best_power;
    result_second.window <= middle_window;
    result_second.start <= middle_start;
    result_second.bin <= middle_bin;
    result_second.power <= middle_power;
  end

  // DETECTION
  logic       found_first;
  logic       found_second;
  logic [1:0] missed;

  assign found_first = result_first_valid && 40'(result_first.power) > level;
  assign found_second = result_second_valid && 40'(result_second.power) > level;
  assign missed = 2'(result_first_valid && !found_first) + 2'(result_second_valid && !found_second);

  assign push_first = found_first;
  assign push_second = found_second;
  assign entry_first = {result_first.window, result_first.bin - result_first.start, result_first.power};
  assign entry_second = {result_second.window, result_second.bin - result_second.start, result_second.power};

  // CREDIT
  // A pair is issued only when the queue can take every window that it
  // closes, so the read pipeline never has to stop once a pair is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy + (go ? 4'(closes) : 4'd0) - 4'(missed) - 4'(pop);
  end

  assign finished = scanned && occupancy == '0;

  // CHECKS
  // The checks start after the first reset, because the state before it is arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (power_valid == (current.valid && current.read));
      assert (occupancy <= 4'(DEPTH));
    end
  end

endmodule
