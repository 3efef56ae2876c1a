`timescale 1ns/1ps

module prach_scan_tb;

  // PORTS
  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         report_valid;
  logic [63:0]  report_data;

  prach_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tone0_valid  (1'b0),
    .tone0_info   (16'd0),
    .tone0_data   (512'd0),
    .tone1_valid  (1'b0),
    .tone1_info   (16'd0),
    .tone1_data   (512'd0),
    .tone2_valid  (1'b0),
    .tone2_info   (16'd0),
    .tone2_data   (512'd0),
    .tone3_valid  (1'b0),
    .tone3_info   (16'd0),
    .tone3_data   (512'd0),
    .report_valid (report_valid),
    .report_ready (1'b0),
    .report_data  (report_data),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;                       // 100 MHz shift clock

  // CHAINS
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverts;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverts) != 3 || chain != line)
        $fatal(1, "scan_shift: %s line %0d cannot be read", path, line + 1);
      length[chain] = chain_length;
      inverts[chain] = chain_inverts;
    end
    $fclose(file);
  endtask

  // RUN
  // Bit k driven before rising edge k + 1 must leave a chain of L flops after
  // edge k + L, inverted once per inversion on the way. From cycle L on, every
  // output of a chain is a known pattern bit, and one that still holds its X
  // start state fails at once. The pattern flips after runs of 1 to 15
  // cycles. That keeps the activity of the gate-level simulation down, and
  // every flip still shows a chain that is one flop short or long.
  initial begin
    string chains_file;
    string sdf_file;
    int    sdf_check;
    int    longest;
    int    cycles;
    int    errors;
    int    compared;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "scan_shift: no +chains=FILE");
    if (!$value$plusargs("longest=%d", longest)) $fatal(1, "scan_shift: no +longest=N");
    read_chains(chains_file);
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      sdf_check = $fopen(sdf_file, "r");
      if (sdf_check == 0) $fatal(1, "scan_shift: cannot open %s", sdf_file);
      $fclose(sdf_check);
      $sdf_annotate(sdf_file, dut);
    end

    cycles = longest + 256;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: chains of %0d flops are longer than the bench allows", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      int run;
      value = 1'($urandom);
      run = $urandom_range(15, 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (run == 0) begin
          value = ~value;
          run = $urandom_range(15, 1);
        end
        pattern[chain][cycle] = value;
        run--;
      end
    end
    errors = 0;
    compared = 0;
    $display("scan_shift: shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverts[chain])) begin
            errors++;
            if (errors <= 20)
              $display("scan_shift: chain %0d cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverts[chain]);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted, %0d wrong so far", cycle + 1, errors);
        $fflush();
      end
    end

    $display("scan_shift: %0d bits compared, %0d wrong", compared, errors);
    if (errors != 0 || compared == 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan_shift: the chains did not shift");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
