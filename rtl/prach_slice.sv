// Slice partition: combines the tones of one 16-antenna group into eight beams.
module prach_slice
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tone_valid,
  input  logic [15:0]  tone_info,
  input  logic [511:0] tone_data,

  input  logic         psum_in_valid,
  input  logic [15:0]  psum_in_tag,
  input  logic [2:0]   psum_in_beam,
  input  logic [31:0]  psum_in_re,
  input  logic [31:0]  psum_in_im,
  output logic         psum_out_valid,
  output logic [15:0]  psum_out_tag,
  output logic [2:0]   psum_out_beam,
  output logic [31:0]  psum_out_re,
  output logic [31:0]  psum_out_im,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,

  output logic         status_early,
  output logic         status_ignored,
  output logic         status_refused,
  output logic         status_chain,

  input  logic [1:0]   slice_id,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INDEX_BITS = (K > 4) ? 3 : 2;
  localparam int ACC_BITS = (K <= 3) ? 26 : (K <= 6) ? 27 : 28;   // K pairs of up to 2^23

  // SIZING CHECK
  if (!(LANES == 2 || LANES == 3 || LANES == 4 || LANES == 6)) begin : g_lanes_check
    prach_slice_lanes_must_be_2_3_4_or_6 u_lanes_check ();
  end

  // SCAN
  // Chains are stitched in the flow.
  assign scan_out = '0;

  // TONE AND SCHEDULE
  logic [15:0]           info;
  logic [511:0]          data;
  logic                  accept;
  logic                  running;
  logic [2:0]            beam;
  logic [INDEX_BITS-1:0] antenna;
  logic                  beam_step;
  logic                  select_valid;
  logic                  product_valid;
  logic                  pair_valid;
  logic                  pair_first;
  logic                  beam_done;
  logic [2:0]            done_beam;
  logic                  weights_ready;

  prach_slice_tone #(
    .INDEX_BITS (INDEX_BITS)
  ) u_tone (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tone_valid     (tone_valid),
    .tone_info      (tone_info),
    .tone_data      (tone_data),
    .weights_ready  (weights_ready),
    .info           (info),
    .data           (data),
    .accept         (accept),
    .running        (running),
    .beam           (beam),
    .antenna        (antenna),
    .beam_step      (beam_step),
    .select_valid   (select_valid),
    .product_valid  (product_valid),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .beam_done      (beam_done),
    .done_beam      (done_beam),
    .status_early   (status_early),
    .status_ignored (status_ignored)
  );

  // WEIGHTS
  logic [255:0] weights;

  prach_slice_weights #(
    .INDEX_BITS (INDEX_BITS)
  ) u_weights (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .accept         (accept),
    .beam           (beam),
    .antenna        (antenna),
    .beam_step      (beam_step),
    .ready          (weights_ready),
    .weights        (weights),
    .status_refused (status_refused)
  );

  // LANES
  // Lane l owns antennas lK to lK + K - 1, and antennas past 15 read as zero.
  logic [LANES-1:0][ACC_BITS-1:0] lane_re;
  logic [LANES-1:0][ACC_BITS-1:0] lane_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [32*K-1:0] samples;
    logic [16*K-1:0] lane_weights;

    for (genvar index = 0; index < K; index++) begin : g_antenna
      if (lane * K + index < ANTENNAS) begin : g_present
        assign samples[32*index +: 32] = data[32*(lane*K+index) +: 32];
        assign lane_weights[16*index +: 16] = weights[16*(lane*K+index) +: 16];
      end else begin : g_absent
        assign samples[32*index +: 32] = '0;
        assign lane_weights[16*index +: 16] = '0;
      end
    end

    prach_lane #(
      .INDEX_BITS (INDEX_BITS),
      .ACC_BITS   (ACC_BITS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .samples       (samples),
      .weights       (lane_weights),
      .antenna       (antenna),
      .running       (running),
      .select_valid  (select_valid),
      .product_valid (product_valid),
      .pair_valid    (pair_valid),
      .pair_first    (pair_first),
      .sum_re        (lane_re[lane]),
      .sum_im        (lane_im[lane])
    );
  end

  // LANE SUM
  logic               local_valid;
  logic [15:0]        local_tag;
  logic [2:0]         local_beam;
  logic signed [28:0] local_re;
  logic signed [28:0] local_im;

  prach_slice_sum #(
    .ACC_BITS (ACC_BITS)
  ) u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_re     (lane_re),
    .lane_im     (lane_im),
    .beam_done   (beam_done),
    .done_beam   (done_beam),
    .info        (info),
    .local_valid (local_valid),
    .local_tag   (local_tag),
    .local_beam  (local_beam),
    .local_re    (local_re),
    .local_im    (local_im)
  );

  // CHAIN
  prach_slice_chain u_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .local_beam     (local_beam),
    .local_re       (local_re),
    .local_im       (local_im),
    .psum_in_valid  (psum_in_valid),
    .psum_in_tag    (psum_in_tag),
    .psum_in_beam   (psum_in_beam),
    .psum_in_re     (psum_in_re),
    .psum_in_im     (psum_in_im),
    .psum_out_valid (psum_out_valid),
    .psum_out_tag   (psum_out_tag),
    .psum_out_beam  (psum_out_beam),
    .psum_out_re    (psum_out_re),
    .psum_out_im    (psum_out_im),
    .status_chain   (status_chain)
  );

endmodule
