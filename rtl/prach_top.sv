// Top level of Mudskipper-PRACH with its four slices and the correlator.
module prach_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tone0_valid,
  input  logic [15:0]  tone0_info,
  input  logic [511:0] tone0_data,
  input  logic         tone1_valid,
  input  logic [15:0]  tone1_info,
  input  logic [511:0] tone1_data,
  input  logic         tone2_valid,
  input  logic [15:0]  tone2_info,
  input  logic [511:0] tone2_data,
  input  logic         tone3_valid,
  input  logic [15:0]  tone3_info,
  input  logic [511:0] tone3_data,
  output logic         report_valid,
  input  logic         report_ready,
  output logic [63:0]  report_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic       sync_rst_n;
  logic [3:0] slice_reset_n;
  logic       correlator_reset_n;
  logic       top_reset_n;

  prach_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  prach_top_reset_stage u_reset_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (slice_reset_n[0])
  );

  prach_top_reset_stage u_reset_slice1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (slice_reset_n[1])
  );

  prach_top_reset_stage u_reset_slice2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (slice_reset_n[2])
  );

  prach_top_reset_stage u_reset_slice3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (slice_reset_n[3])
  );

  prach_top_reset_stage u_reset_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (correlator_reset_n)
  );

  prach_top_reset_stage u_reset_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .reset_n    (top_reset_n)
  );

  // CONFIGURATION
  logic [4:0]  command_valid;
  logic        command_load;
  logic [7:0]  command_addr;
  logic [63:0] command_data;
  logic        top_refused;

  prach_cfg_decoder u_cfg_decoder (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .tone_valid    (tone0_valid),
    .tone_info     (tone0_info),
    .tone_packet   (tone0_data[127:0]),
    .command_valid (command_valid),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .refused       (top_refused)
  );

  logic [3:0]       slice_cfg_valid;
  logic [3:0][7:0]  slice_cfg_addr;
  logic [3:0][63:0] slice_cfg_data;
  logic             correlator_cfg_valid;
  logic [7:0]       correlator_cfg_addr;
  logic [63:0]      correlator_cfg_data;

  prach_top_cfg_stage u_cfg_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_n[0]),
    .command_valid (command_valid[0]),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .cfg_valid     (slice_cfg_valid[0]),
    .cfg_addr      (slice_cfg_addr[0]),
    .cfg_data      (slice_cfg_data[0])
  );

  prach_top_cfg_stage u_cfg_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_n[1]),
    .command_valid (command_valid[1]),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .cfg_valid     (slice_cfg_valid[1]),
    .cfg_addr      (slice_cfg_addr[1]),
    .cfg_data      (slice_cfg_data[1])
  );

  prach_top_cfg_stage u_cfg_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_n[2]),
    .command_valid (command_valid[2]),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .cfg_valid     (slice_cfg_valid[2]),
    .cfg_addr      (slice_cfg_addr[2]),
    .cfg_data      (slice_cfg_data[2])
  );

  prach_top_cfg_stage u_cfg_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_n[3]),
    .command_valid (command_valid[3]),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .cfg_valid     (slice_cfg_valid[3]),
    .cfg_addr      (slice_cfg_addr[3]),
    .cfg_data      (slice_cfg_data[3])
  );

  prach_top_cfg_stage u_cfg_correlator (
    .clk           (clk),
    .rst_n         (correlator_reset_n),
    .command_valid (command_valid[4]),
    .command_load  (command_load),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .cfg_valid     (correlator_cfg_valid),
    .cfg_addr      (correlator_cfg_addr),
    .cfg_data      (correlator_cfg_data)
  );

  // SLICES
  // Chain index k is the output of slice k, and slice 3 feeds the correlator
  logic [3:0]       chain_valid;
  logic [3:0][15:0] chain_tag;
  logic [3:0][2:0]  chain_beam;
  logic [3:0][31:0] chain_re;
  logic [3:0][31:0] chain_im;
  logic [3:0]       slice_early;
  logic [3:0]       slice_ignored;
  logic [3:0]       slice_refused;
  logic [3:0]       slice_chain;
  logic [3:0][7:0]  slice_scan_out;
  logic [3:0][7:0]  lockup_scan_out;        // the chains after each slice's lockup latches

  prach_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset_n[0]),
    .tone_valid     (tone0_valid),
    .tone_info      (tone0_info),
    .tone_data      (tone0_data),
    .psum_in_valid  (1'b0),
    .psum_in_tag    (16'd0),
    .psum_in_beam   (3'd0),
    .psum_in_re     (32'd0),
    .psum_in_im     (32'd0),
    .psum_out_valid (chain_valid[0]),
    .psum_out_tag   (chain_tag[0]),
    .psum_out_beam  (chain_beam[0]),
    .psum_out_re    (chain_re[0]),
    .psum_out_im    (chain_im[0]),
    .cfg_valid      (slice_cfg_valid[0]),
    .cfg_addr       (slice_cfg_addr[0]),
    .cfg_data       (slice_cfg_data[0]),
    .status_early   (slice_early[0]),
    .status_ignored (slice_ignored[0]),
    .status_refused (slice_refused[0]),
    .status_chain   (slice_chain[0]),
    .slice_id       (2'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0])
  );

  prach_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset_n[1]),
    .tone_valid     (tone1_valid),
    .tone_info      (tone1_info),
    .tone_data      (tone1_data),
    .psum_in_valid  (chain_valid[0]),
    .psum_in_tag    (chain_tag[0]),
    .psum_in_beam   (chain_beam[0]),
    .psum_in_re     (chain_re[0]),
    .psum_in_im     (chain_im[0]),
    .psum_out_valid (chain_valid[1]),
    .psum_out_tag   (chain_tag[1]),
    .psum_out_beam  (chain_beam[1]),
    .psum_out_re    (chain_re[1]),
    .psum_out_im    (chain_im[1]),
    .cfg_valid      (slice_cfg_valid[1]),
    .cfg_addr       (slice_cfg_addr[1]),
    .cfg_data       (slice_cfg_data[1]),
    .status_early   (slice_early[1]),
    .status_ignored (slice_ignored[1]),
    .status_refused (slice_refused[1]),
    .status_chain   (slice_chain[1]),
    .slice_id       (2'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lockup_scan_out[0]),
    .scan_out       (slice_scan_out[1])
  );

  prach_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset_n[2]),
    .tone_valid     (tone2_valid),
    .tone_info      (tone2_info),
    .tone_data      (tone2_data),
    .psum_in_valid  (chain_valid[1]),
    .psum_in_tag    (chain_tag[1]),
    .psum_in_beam   (chain_beam[1]),
    .psum_in_re     (chain_re[1]),
    .psum_in_im     (chain_im[1]),
    .psum_out_valid (chain_valid[2]),
    .psum_out_tag   (chain_tag[2]),
    .psum_out_beam  (chain_beam[2]),
    .psum_out_re    (chain_re[2]),
    .psum_out_im    (chain_im[2]),
    .cfg_valid      (slice_cfg_valid[2]),
    .cfg_addr       (slice_cfg_addr[2]),
    .cfg_data       (slice_cfg_data[2]),
    .status_early   (slice_early[2]),
    .status_ignored (slice_ignored[2]),
    .status_refused (slice_refused[2]),
    .status_chain   (slice_chain[2]),
    .slice_id       (2'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lockup_scan_out[1]),
    .scan_out       (slice_scan_out[2])
  );

  prach_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset_n[3]),
    .tone_valid     (tone3_valid),
    .tone_info      (tone3_info),
    .tone_data      (tone3_data),
    .psum_in_valid  (chain_valid[2]),
    .psum_in_tag    (chain_tag[2]),
    .psum_in_beam   (chain_beam[2]),
    .psum_in_re     (chain_re[2]),
    .psum_in_im     (chain_im[2]),
    .psum_out_valid (chain_valid[3]),
    .psum_out_tag   (chain_tag[3]),
    .psum_out_beam  (chain_beam[3]),
    .psum_out_re    (chain_re[3]),
    .psum_out_im    (chain_im[3]),
    .cfg_valid      (slice_cfg_valid[3]),
    .cfg_addr       (slice_cfg_addr[3]),
    .cfg_data       (slice_cfg_data[3]),
    .status_early   (slice_early[3]),
    .status_ignored (slice_ignored[3]),
    .status_refused (slice_refused[3]),
    .status_chain   (slice_chain[3]),
    .slice_id       (2'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lockup_scan_out[2]),
    .scan_out       (slice_scan_out[3])
  );

  // SCAN LOCKUP LATCHES
  // The correlator's latches lead on to the top's own flops, which are added to the chains after
  // placement.
  logic [7:0] correlator_scan_out;

  for (genvar slice = 0; slice < 4; slice++) begin : g_lockup
    prach_scan_lockup u_lockup (
      .clk      (clk),
      .scan_in  (slice_scan_out[slice]),
      .scan_out (lockup_scan_out[slice])
    );
  end

  prach_scan_lockup u_lockup_correlator (
    .clk      (clk),
    .scan_in  (correlator_scan_out),
    .scan_out (scan_out)
  );

  // CORRELATOR
  logic        det_valid;
  logic        det_ready;
  logic [63:0] det_data;
  logic        correlator_refused;

  prach_correlator u_correlator (
    .clk            (clk),
    .rst_n          (correlator_reset_n),
    .psum_in_valid  (chain_valid[3]),
    .psum_in_tag    (chain_tag[3]),
    .psum_in_beam   (chain_beam[3]),
    .psum_in_re     (chain_re[3]),
    .psum_in_im     (chain_im[3]),
    .cfg_valid      (correlator_cfg_valid),
    .cfg_addr       (correlator_cfg_addr),
    .cfg_data       (correlator_cfg_data),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .status_refused (correlator_refused),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lockup_scan_out[3]),
    .scan_out       (correlator_scan_out)
  );

  // EVENT COUNTERS
  logic [31:0] event_counts;
  logic        counts_take;

  prach_counters u_counters (
    .clk     (clk),
    .rst_n   (top_reset_n),
    .chain   (slice_chain),
    .early   (slice_early),
    .ignored (slice_ignored),
    .refused ({top_refused, correlator_refused, slice_refused}),
    .take    (counts_take),
    .counts  (event_counts)
  );

  // MERGE AND REPORTS
  logic        report_push;
  logic [63:0] report_word;
  logic [3:0]  queue_count;

  prach_merge u_merge (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .scan_en      (scan_en),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .queue_count  (queue_count),
    .event_counts (event_counts),
    .counts_take  (counts_take),
    .report_push  (report_push),
    .report_word  (report_word)
  );

  prach_report_fifo u_report_fifo (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .scan_en      (scan_en),
    .push         (report_push),
    .push_word    (report_word),
    .count        (queue_count),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data)
  );

endmodule
