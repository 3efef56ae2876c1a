`timescale 1ns/1ps

module prach_xcheck_tb;
  import prach_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         tone_valid;
  logic [15:0]  tone_info [4];
  logic [511:0] tone_data [4];
  logic         report_valid;
  logic         report_ready;
  logic [63:0]  report_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  prach_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone0_valid  (tone_valid),
    .tone0_info   (tone_info[0]),
    .tone0_data   (tone_data[0]),
    .tone1_valid  (tone_valid),
    .tone1_info   (tone_info[1]),
    .tone1_data   (tone_data[1]),
    .tone2_valid  (tone_valid),
    .tone2_info   (tone_info[2]),
    .tone2_data   (tone_data[2]),
    .tone3_valid  (tone_valid),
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

  always #0.444 clk = ~clk;

  // OBSERVED CONTROL SIGNALS
  localparam int SIGNALS = 60;

  logic [SIGNALS-1:0] control;
  string              names [SIGNALS];

`define OBSERVE(index, signal) \
  assign control[index] = signal; \
  initial names[index] = `"signal`";

  `OBSERVE(0, dut.report_valid)

  `OBSERVE(1, dut.u_slice0.rst_n)
  `OBSERVE(2, dut.u_slice0.cfg_valid)
  `OBSERVE(3, dut.u_slice0.psum_out_valid)
  `OBSERVE(4, dut.u_slice0.status_early)
  `OBSERVE(5, dut.u_slice0.status_ignored)
  `OBSERVE(6, dut.u_slice0.status_refused)
  `OBSERVE(7, dut.u_slice0.status_chain)
  `OBSERVE(8, dut.u_slice0.u_weights.g_macro[0].u_weights.u_macro.ren_in)
  `OBSERVE(9, dut.u_slice0.u_weights.g_macro[0].u_weights.u_macro.wen_in)
  `OBSERVE(10, dut.u_slice0.u_weights.g_macro[1].u_weights.u_macro.ren_in)
  `OBSERVE(11, dut.u_slice0.u_weights.g_macro[1].u_weights.u_macro.wen_in)

  `OBSERVE(12, dut.u_slice1.rst_n)
  `OBSERVE(13, dut.u_slice1.cfg_valid)
  `OBSERVE(14, dut.u_slice1.psum_out_valid)
  `OBSERVE(15, dut.u_slice1.status_early)
  `OBSERVE(16, dut.u_slice1.status_ignored)
  `OBSERVE(17, dut.u_slice1.status_refused)
  `OBSERVE(18, dut.u_slice1.status_chain)
  `OBSERVE(19, dut.u_slice1.u_weights.g_macro[0].u_weights.u_macro.ren_in)
  `OBSERVE(20, dut.u_slice1.u_weights.g_macro[0].u_weights.u_macro.wen_in)
  `OBSERVE(21, dut.u_slice1.u_weights.g_macro[1].u_weights.u_macro.ren_in)
  `OBSERVE(22, dut.u_slice1.u_weights.g_macro[1].u_weights.u_macro.wen_in)

  `OBSERVE(23, dut.u_slice2.rst_n)
  `OBSERVE(24, dut.u_slice2.cfg_valid)
  `OBSERVE(25, dut.u_slice2.psum_out_valid)
  `OBSERVE(26, dut.u_slice2.status_early)
  `OBSERVE(27, dut.u_slice2.status_ignored)
  `OBSERVE(28, dut.u_slice2.status_refused)
  `OBSERVE(29, dut.u_slice2.status_chain)
  `OBSERVE(30, dut.u_slice2.u_weights.g_macro[0].u_weights.u_macro.ren_in)
  `OBSERVE(31, dut.u_slice2.u_weights.g_macro[0].u_weights.u_macro.wen_in)
  `OBSERVE(32, dut.u_slice2.u_weights.g_macro[1].u_weights.u_macro.ren_in)
  `OBSERVE(33, dut.u_slice2.u_weights.g_macro[1].u_weights.u_macro.wen_in)

  `OBSERVE(34, dut.u_slice3.rst_n)
  `OBSERVE(35, dut.u_slice3.cfg_valid)
  `OBSERVE(36, dut.u_slice3.psum_out_valid)
  `OBSERVE(37, dut.u_slice3.status_early)
  `OBSERVE(38, dut.u_slice3.status_ignored)
  `OBSERVE(39, dut.u_slice3.status_refused)
  `OBSERVE(40, dut.u_slice3.status_chain)
  `OBSERVE(41, dut.u_slice3.u_weights.g_macro[0].u_weights.u_macro.ren_in)
  `OBSERVE(42, dut.u_slice3.u_weights.g_macro[0].u_weights.u_macro.wen_in)
  `OBSERVE(43, dut.u_slice3.u_weights.g_macro[1].u_weights.u_macro.ren_in)
  `OBSERVE(44, dut.u_slice3.u_weights.g_macro[1].u_weights.u_macro.wen_in)

  `OBSERVE(45, dut.u_correlator.rst_n)
  `OBSERVE(46, dut.u_correlator.cfg_valid)
  `OBSERVE(47, dut.u_correlator.det_valid)
  `OBSERVE(48, dut.u_correlator.det_ready)
  `OBSERVE(49, dut.u_correlator.status_refused)
  `OBSERVE(50, dut.u_correlator.g_accum_ram[0].u_ram.u_macro.ce_in)
  `OBSERVE(51, dut.u_correlator.g_accum_ram[1].u_ram.u_macro.ce_in)
  `OBSERVE(52, dut.u_correlator.g_accum_ram[2].u_ram.u_macro.ce_in)
  `OBSERVE(53, dut.u_correlator.g_accum_ram[3].u_ram.u_macro.ce_in)
  `OBSERVE(54, dut.u_correlator.g_accum_ram[4].u_ram.u_macro.ce_in)
  `OBSERVE(55, dut.u_correlator.g_accum_ram[5].u_ram.u_macro.ce_in)
  `OBSERVE(56, dut.u_correlator.u_detect.u_idft.u_rf0.u_macro.ren_in)
  `OBSERVE(57, dut.u_correlator.u_detect.u_idft.u_rf0.u_macro.wen_in)
  `OBSERVE(58, dut.u_correlator.u_detect.u_idft.u_rf1.u_macro.ren_in)
  `OBSERVE(59, dut.u_correlator.u_detect.u_idft.u_rf1.u_macro.wen_in)

  // CHECKER
  // Sampled on the falling edge, so every register has settled after the
  // rising edge.
  bit      checking = 1'b0;
  longint  cycle = 0;
  longint  checked = 0;
  int      unknown = 0;
  int      high [SIGNALS];

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      for (int bit_index = 0; bit_index < SIGNALS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown++;
          if (unknown <= 20) $display("xcheck: X on %s at cycle %0d", names[bit_index], cycle);
        end else if (control[bit_index]) begin
          high[bit_index]++;
        end
      end
      if (unknown >= 200) finish_run();
    end
  end

  // ACCUMULATION MACROS AT POWER-UP
  // The kit's fakeram model ORs every write into the old word, so from an X
  // start every slot it writes would stay unknown, which no real macro does.
  // Its words start at random known values instead. The register files keep
  // their X start, because their models write the word.
  for (genvar macro = 0; macro < 6; macro++) begin : g_ram_start
    initial begin
      for (int word = 0; word < 256; word++) begin
        dut.u_correlator.g_accum_ram[macro].u_ram.u_macro.mem[word] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // STIMULUS HELPERS
  task automatic idle_inputs();
    tone_valid <= 1'b0;
    for (int group = 0; group < 4; group++) begin
      tone_info[group] <= 'x;
      tone_data[group] <= 'x;
    end
    scan_in <= 'x;
  endtask

  task automatic packet(input logic [3:0] unit, input logic [7:0] addr, input logic [63:0] data);
    @(posedge clk);
    tone_valid <= 1'b1;
    for (int group = 0; group < 4; group++) begin
      tone_info[group] <= 16'h4000;
      tone_data[group] <= '0;
    end
    tone_data[0][127:124] <= unit;
    tone_data[0][71:64] <= addr;
    tone_data[0][63:0] <= data;
    @(posedge clk);
    idle_inputs();
  endtask

  task automatic beat(input logic [1:0] kind, input logic [7:0] tone);
    @(posedge clk);
    tone_valid <= 1'b1;
    for (int group = 0; group < 4; group++) begin
      tone_info[group] <= {kind, 2'd0, 4'd0, tone};
      for (int word = 0; word < 16; word++) tone_data[group][32 * word +: 32] <= $urandom;
    end
    @(posedge clk);
    idle_inputs();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("xcheck: %0d cycles checked after reset, %0d unknown samples", checked, unknown);
    for (int bit_index = 0; bit_index < SIGNALS; bit_index++) begin
      $display("xcheck:   %-64s high in %6d cycles", names[bit_index], high[bit_index]);
    end
    if (unknown != 0 || checked == 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "xcheck: control outputs were unknown");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

  // RUN
  int reset_cycles = 8;
  int idle_cycles = 300;
  int tones = 6;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("tones=%d", tones));
    $display("xcheck: reset %0d cycles, %0d idle cycles, %0d tones, C = %0d", reset_cycles, idle_cycles, tones, C);

    // Every register and register file starts at X. The reset is asserted at
    // time zero and held for exactly reset_cycles rising edges.
    idle_inputs();
    report_ready <= 1'b1;
    rst_n <= reset_cycles > 0 ? 1'b0 : 1'b1;
    wait_cycles(reset_cycles);
    #0.2 rst_n <= 1'b1;
    checking = 1'b1;

    // IDLE
    repeat (idle_cycles) begin
      @(posedge clk);
      report_ready <= $urandom_range(1);
    end

    // CONFIGURATION
    // Every weight of set 0 is written, since the macros keep X until written
    // and an unknown weight would make the detections unknown.
    for (int unit = 0; unit < 4; unit++) begin
      for (int word = 0; word < 32; word++) begin
        packet(unit[3:0], {1'b0, 1'b0, word[5:0]}, {4{8'(word + 1), 8'(unit + 3)}});
      end
    end
    for (int occasion = 0; occasion < 4; occasion++) begin
      packet(UNIT_CORRELATOR, 8'h00 | 8'(occasion), 64'd1 + 64'(occasion));
      packet(UNIT_CORRELATOR, 8'h04 | 8'(occasion), 64'd13);
      packet(UNIT_CORRELATOR, 8'h08 | 8'(occasion), 64'h0100);
    end
    packet(UNIT_CORRELATOR, 8'h0c, 64'h0800);      // N = 1, F = 1, shift 8
    packet(UNIT_TOP, 8'h00, 64'd0);                // first arm
    wait_cycles(C);

    // BEATS
    // A few tones, an early one and an ignored one, then the closing tone of
    // the one-repetition occasion, so that detection and reports follow.
    for (int tone = 0; tone < tones; tone++) begin
      beat(2'd0, 8'(tone));
      wait_cycles(C - 2);
    end
    beat(2'd0, 8'(tones));
    beat(2'd0, 8'(tones + 1));
    beat(2'd2, 8'd0);
    wait_cycles(C);
    beat(2'd0, 8'd138);
    fork
      begin
        forever begin
          @(posedge clk);
          report_ready <= $urandom_range(3) != 0;
        end
      end
      begin
        wait_cycles(8 * JOB_CYCLES + 400);
      end
    join_any
    finish_run();
  end

endmodule
