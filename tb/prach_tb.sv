module prach_tb;

  // SIZES
  localparam int EVENT_BITS = 2140;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_SEGMENTS = 64;
  localparam int FINAL_WAIT = 200000;         // cycles allowed for the last segment after the end event
  localparam int DRAIN_CYCLES = 13000;        // longer than eight 1,600-cycle jobs, so a spare FDM occasion shows
  localparam int QUIET_AFTER_RESET = 16;
  localparam int REPORT_LIMIT = 80000;

  // EVENT CODES
  localparam logic [3:0] EVENT_BEAT = 4'd0;
  localparam logic [3:0] EVENT_IDLE = 4'd1;
  localparam logic [3:0] EVENT_RESET = 4'd2;
  localparam logic [3:0] EVENT_END = 4'd15;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   tone_valid = '0;
  logic [15:0]  tone_info [4];
  logic [511:0] tone_data [4];
  logic         report_valid;
  logic         report_ready = 1'b1;
  logic [63:0]  report_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  prach_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone0_valid  (tone_valid[0]),
    .tone0_info   (tone_info[0]),
    .tone0_data   (tone_data[0]),
    .tone1_valid  (tone_valid[1]),
    .tone1_info   (tone_info[1]),
    .tone1_data   (tone_data[1]),
    .tone2_valid  (tone_valid[2]),
    .tone2_info   (tone_info[2]),
    .tone2_data   (tone_data[2]),
    .tone3_valid  (tone_valid[3]),
    .tone3_info   (tone_info[3]),
    .tone3_data   (tone_data[3]),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN OPTIONS
  string test_name;
  string case_dir;
  real   period_ns = 0.888;
  int    seed = 1;
  bit    random_ready = 1'b0;
  bit    hold_bus = 1'b0;
  bit    figures = 1'b0;

  // CASE DATA
  logic [EVENT_BITS-1:0] stimulus [MAX_EVENTS];
  logic [67:0]           expected [MAX_WORDS];
  int     event_total = 0;
  int     word_total = 0;
  int     segment_total = 0;
  int     segment_first [MAX_SEGMENTS];
  int     segment_count [MAX_SEGMENTS];
  int     segment_end [MAX_SEGMENTS];
  int     reset_total = 0;
  longint case_cycles = 0;

  // PROGRESS
  // Every bench variable has an initial value, because gate runs fill uninitialised ones with ones or noise.
  int     segment = 0;
  int     received = 0;                       // words taken in the current segment
  int     taken_total = 0;
  longint edge_count = 0;
  longint watchdog_limit = 0;
  bit     reset_applied = 1'b0;
  int     low_run = 0;
  longint after_release = 0;
  bit     in_case = 1'b0;
  longint edge_one = -10;                     // first edge after the last reset

  // FIGURES
  longint first_tone_cycle = -1;
  longint last_tone_cycle = 0;
  longint tone_beats = 0;
  longint closing_cycles [$];
  longint worst_report_cycles = -1;
  longint waiting_cycles = 0;
  longint waiting_run = 0;
  longint longest_wait = 0;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // FAILURE
  task automatic fail(input string text);
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, edge_count + 1, text);
    $fatal(1, "first failure stops the run");
  endtask

  function automatic string describe(input logic [63:0] word);
    if (word[63])
      return $sformatf("end f=%0d runs=%0d incomplete=%0d overrun=%0d lost=%02h chain=%0d early=%0d ignored=%0d refused=%0d",
                       word[61:60], word[59:53], word[52], word[51], word[50:43], word[42:35], word[34:27], word[26:19],
                       word[18:11]);
    return $sformatf("detection f=%0d v=%0d best=%0d first=%0d last=%0d advance=%0d power=%0d",
                     word[61:60], word[59:54], word[53:51], word[50:48], word[47:45], word[44:37], word[36:5]);
  endfunction

  // RANDOM STREAMS
  // A bench-owned xorshift keeps runs repeatable across simulators and gate runs that reseed $urandom.
  int unsigned ready_state = 1;
  int unsigned bus_state = 1;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CASE LOADING
  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case();
    string stimulus_path;
    string expected_path;
    int    lines;
    int    kind;

    stimulus_path = {case_dir, "/stimulus.hex"};
    expected_path = {case_dir, "/expected.hex"};

    lines = count_lines(stimulus_path);
    if (lines < 0)
      fail($sformatf("cannot open %s", stimulus_path));
    if (lines > MAX_EVENTS)
      fail($sformatf("%s has %0d events, the bench holds %0d", stimulus_path, lines, MAX_EVENTS));
    event_total = lines;

    lines = count_lines(expected_path);
    if (lines < 0)
      fail($sformatf("cannot open %s", expected_path));
    if (lines > MAX_WORDS)
      fail($sformatf("%s has %0d words, the bench holds %0d", expected_path, lines, MAX_WORDS));
    word_total = lines;

    $readmemh(stimulus_path, stimulus, 0, event_total - 1);
    $readmemh(expected_path, expected, 0, word_total - 1);

    // Events
    if (event_total == 0 || stimulus[event_total - 1][2139:2136] != EVENT_END)
      fail($sformatf("%s does not end with an end-of-case event", stimulus_path));
    reset_total = 0;
    case_cycles = 0;
    for (int i = 0; i < event_total; i++) begin
      case (stimulus[i][2139:2136])
        EVENT_BEAT: begin
          if (stimulus[i][2131:2116] == 0)
            fail($sformatf("event %0d is a beat with a count of 0", i));
          case_cycles += stimulus[i][2131:2116];
        end
        EVENT_IDLE: case_cycles += stimulus[i][2131:2116];
        EVENT_RESET: begin
          reset_total++;
          case_cycles += stimulus[i][2131:2116] + 2;
        end
        EVENT_END: if (i != event_total - 1)
          fail($sformatf("event %0d ends the case before its last line", i));
        default: fail($sformatf("event %0d has the unknown code %0d", i, stimulus[i][2139:2136]));
      endcase
    end

    // Segments
    segment_total = 0;
    segment_first[0] = 0;
    segment_count[0] = 0;
    for (int i = 0; i < word_total; i++) begin
      kind = expected[i][67:64];
      if (kind == 0 || kind == 3) begin
        segment_count[segment_total]++;
      end else if (kind == 1 || kind == 2) begin
        segment_end[segment_total] = kind;
        segment_total++;
        if (segment_total >= MAX_SEGMENTS)
          fail($sformatf("%s has more than %0d segments", expected_path, MAX_SEGMENTS - 1));
        segment_first[segment_total] = i + 1;
        segment_count[segment_total] = 0;
      end else begin
        fail($sformatf("%s word %0d has the unknown kind %0d", expected_path, i, kind));
      end
    end
    if (segment_count[segment_total] != 0 || segment_total == 0)
      fail($sformatf("%s does not end with an end-of-segment word", expected_path));
    if (segment_end[segment_total - 1] != 1)
      fail($sformatf("%s ends with a segment cut short by a reset", expected_path));
    if (segment_total != reset_total + 1)
      fail($sformatf("%s has %0d segments for %0d resets", expected_path, segment_total, reset_total));

    $display("case %s: %0d events, %0d resets, %0d words in %0d segments, %0d stimulus cycles",
             case_dir, event_total, reset_total, word_total - segment_total, segment_total, case_cycles);
  endtask

  // TONE BUS
  task automatic idle_bus();
    longint coming;
    coming = edge_count + 1;
    if (!hold_bus && coming >= edge_one && coming < edge_one + 3) begin
      drive_junk();
      return;
    end
    tone_valid = '0;
    if (!hold_bus) begin
      for (int g = 0; g < 4; g++) begin
        tone_info[g] = 16'(next_random(bus_state));
        for (int w = 0; w < 16; w++)
          tone_data[g][32*w +: 32] = next_random(bus_state);
      end
    end
  endtask

  task automatic drive_beat(input logic [EVENT_BITS-1:0] beat);
    for (int g = 0; g < 4; g++) begin
      tone_valid[g] = beat[2112 + g];
      tone_info[g] = beat[2048 + 16*g +: 16];
      tone_data[g] = beat[512*g +: 512];
    end
  endtask

  // Beats of every kind, with random tags and packets, fill the cycles from the third edge of a reset to
  // edge 3 after it, where no beat may be taken.
  task automatic drive_junk();
    for (int g = 0; g < 4; g++) begin
      tone_valid[g] = next_random(bus_state) % 2;
      tone_info[g] = 16'(next_random(bus_state));
      for (int w = 0; w < 16; w++)
        tone_data[g][32*w +: 32] = next_random(bus_state);
    end
  endtask

  // EVENT PLAYER
  task automatic step_to(input int count);
    @(negedge clk);
    repeat (count - 1) begin
      idle_bus();
      @(negedge clk);
    end
  endtask

  task automatic apply_reset(input int count);
    @(negedge clk);
    idle_bus();
    rst_n = 1'b0;
    for (int k = 1; k <= count; k++) begin
      if (!hold_bus && k >= 3)
        drive_junk();
      @(posedge clk);
      @(negedge clk);
      idle_bus();
    end
    edge_one = edge_count + 1;
    idle_bus();
    #(period_ns / 4.0);
    close_segment("a reset");
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic close_segment(input string cause);
    if (segment_end[segment] == 1 && received != segment_count[segment])
      fail($sformatf("segment %0d closed by %s after %0d of its %0d reports", segment, cause, received,
                     segment_count[segment]));
    segment++;
    received = 0;
    closing_cycles.delete();
  endtask

  task automatic note_beat(input logic [EVENT_BITS-1:0] beat, input longint cycle);
    bit tone;
    tone = 1'b0;
    for (int g = 0; g < 4; g++)
      if (beat[2112 + g] && beat[2048 + 16*g + 14 +: 2] == 2'd0)
        tone = 1'b1;
    if (tone) begin
      if (first_tone_cycle < 0)
        first_tone_cycle = cycle;
      last_tone_cycle = cycle;
      tone_beats++;
    end
    if (beat[2132])
      closing_cycles.push_back(cycle);
  endtask

  task automatic play_case();
    logic [EVENT_BITS-1:0] item;
    int count;

    for (int i = 0; i < event_total; i++) begin
      item = stimulus[i];
      count = item[2131:2116];
      case (item[2139:2136])
        EVENT_BEAT: begin
          if (!reset_applied)
            fail($sformatf("event %0d drives a beat before any reset", i));
          step_to(count);
          drive_beat(item);
          note_beat(item, edge_count + 1);
          @(posedge clk);
        end
        EVENT_IDLE: begin
          if (count > 0) begin
            step_to(count);
            idle_bus();
            @(posedge clk);
          end
        end
        EVENT_RESET: apply_reset(count);
        EVENT_END: begin
          @(negedge clk);
          idle_bus();
        end
        default: ;
      endcase
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("seed=%d", seed));
    random_ready = $test$plusargs("ready=random");
    hold_bus = $test$plusargs("bus=hold");
    figures = test_name == "workload" || $test$plusargs("figures");
    ready_state = 32'h9e3779b9 ^ seed;
    bus_state = 32'h7f4a7c15 ^ (seed * 31);
    if (ready_state == 0) ready_state = 1;
    if (bus_state == 0) bus_state = 1;

    for (int g = 0; g < 4; g++) begin
      tone_info[g] = '0;
      tone_data[g] = '0;
    end

    load_case();
    watchdog_limit = case_cycles + FINAL_WAIT * (random_ready ? 4 : 1) + DRAIN_CYCLES + 1000;
    in_case = 1'b1;

    play_case();

    // Final segment
    begin
      longint waited = 0;
      while (received < segment_count[segment]) begin
        @(posedge clk);
        waited++;
        if (waited > FINAL_WAIT * (random_ready ? 4 : 1))
          fail($sformatf("segment %0d: %0d of %0d reports after %0d cycles past the end of the case", segment,
                         received, segment_count[segment], waited));
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("reports taken %0d, cycles %0d, word waiting on report_ready %0d cycles, longest %0d", taken_total,
             edge_count, waiting_cycles, longest_wait);
    if (figures) begin
      if (tone_beats < 2)
        fail("the case drives fewer than two tone beats");
      if (worst_report_cycles < 0)
        fail("the case closes no occasion");
      $display("FIGURE tone_cycles %0.2f", real'(last_tone_cycle - first_tone_cycle) / real'(tone_beats - 1));
      $display("FIGURE report_cycles %0d", worst_report_cycles);
    end
    $display("BENCH PASS");
    $finish;
  end

  // REPORT READY
  int  ready_left = 0;
  bit  ready_hold_low = 1'b0;

  always @(negedge clk) begin
    if (random_ready) begin
      if (ready_left == 0) begin
        ready_hold_low = next_random(ready_state) % 4 == 0;
        if (ready_hold_low)
          ready_left = 200 + next_random(ready_state) % 3000;
        else
          ready_left = 50 + next_random(ready_state) % 600;
      end
      ready_left--;
      report_ready = ready_hold_low ? 1'b0 : 1'(next_random(ready_state) % 2);
    end
  end

  // REPORT MONITOR
  task automatic take_word(input logic [63:0] word);
    logic [67:0] want;
    if (segment >= segment_total)
      fail($sformatf("report %0d arrived after the last segment: %h (%s)", taken_total, word, describe(word)));
    if (received >= segment_count[segment])
      fail($sformatf("report %0d (segment %0d): only %0d expected, got the extra word %h (%s)", taken_total, segment,
                     segment_count[segment], word, describe(word)));
    want = expected[segment_first[segment] + received];
    if (word !== want[63:0])
      fail($sformatf("report %0d (segment %0d, word %0d): expected %h (%s), got %h (%s)", taken_total, segment,
                     received, want[63:0], describe(want[63:0]), word, describe(word)));
    if (want[67:64] == 4'd3 && closing_cycles.size() > 0) begin
      longint span = edge_count + 1 - closing_cycles.pop_front();
      if (span > worst_report_cycles)
        worst_report_cycles = span;
      // With report_ready held low the deadline belongs to the receiver, so it is judged only with ready high.
      if (!random_ready && span > REPORT_LIMIT)
        fail($sformatf("report %0d ends an occasion %0d cycles after its last tone, over %0d", taken_total, span,
                       REPORT_LIMIT));
    end
    received++;
    taken_total++;
  endtask

  always @(posedge clk) begin
    bit quiet;

    if (!rst_n) begin
      low_run++;
      after_release = 0;
      if (low_run >= 3)
        reset_applied = 1'b1;
    end else begin
      low_run = 0;
      after_release++;
    end
    quiet = (!rst_n && low_run >= 3) || (rst_n && reset_applied && after_release <= QUIET_AFTER_RESET);

    if (reset_applied) begin
      assert (!$isunknown(report_valid))
        else fail("report_valid is unknown after reset");
      assert (!quiet || !report_valid)
        else fail($sformatf("report_valid is high %s", rst_n ? $sformatf("at edge %0d after reset", after_release)
                                                                : $sformatf("at edge %0d of reset", low_run)));
      if (report_valid) begin
        assert (!$isunknown(report_data))
          else fail($sformatf("report_data is unknown while valid: %h", report_data));
        assert (report_data[62] == 1'b0 && (report_data[63] ? report_data[10:0] == '0 : report_data[4:0] == '0))
          else fail($sformatf("report_data has reserved bits set: %h", report_data));
        assert (report_data[63] || (report_data[50:48] <= report_data[53:51] && report_data[53:51] <= report_data[47:45]))
          else fail($sformatf("detection report with the best beam outside its run: %h", report_data));
      end
      if (report_valid && report_ready)
        take_word(report_data);
      if (report_valid && !report_ready) begin
        waiting_cycles++;
        waiting_run++;
        if (waiting_run > longest_wait)
          longest_wait = waiting_run;
      end else begin
        waiting_run = 0;
      end
    end

    if (in_case && edge_count > watchdog_limit)
      fail($sformatf("watchdog: %0d cycles, %0d reports taken, segment %0d at %0d of %0d", edge_count, taken_total,
                     segment, received, segment_count[segment]));
  end

  // PORT PROPERTIES
  // A reset may drop a word that is waiting, so the hold rule is off while rst_n is low.
  report_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
                                report_valid && !report_ready |=> report_valid && $stable(report_data))
    else fail($sformatf("report_valid or report_data changed before the word was taken: held %h, now valid %b data %h",
                        $past(report_data), report_valid, report_data));

endmodule
