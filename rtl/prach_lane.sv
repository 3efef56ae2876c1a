// One combining lane: antenna and weight select, complex multiply and accumulate.
module prach_lane
  import prach_pkg::*;
#(
  parameter int INDEX_BITS = 2,
  parameter int ACC_BITS = 27
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [32*K-1:0]             samples,      // the lane's antennas of the tone register
  input  logic [16*K-1:0]             weights,      // their weights for the current beam
  input  logic [INDEX_BITS-1:0]       antenna,
  input  logic                        running,
  input  logic                        select_valid,
  input  logic                        product_valid,
  input  logic                        pair_valid,
  input  logic                        pair_first,

  output logic signed [ACC_BITS-1:0]  sum_re,
  output logic signed [ACC_BITS-1:0]  sum_im
);

  logic select_clk;
  logic product_clk;
  logic pair_clk;
  logic sum_clk;

  // CLOCK GATES
  prach_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (running),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  prach_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (select_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  prach_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (product_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  prach_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // SELECT
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [7:0]  weight_i;
  logic signed [7:0]  weight_q;

  always_ff @(posedge select_clk) begin
    sample_i <= samples[32*antenna+16 +: 16];
    sample_q <= samples[32*antenna +: 16];
    weight_i <= weights[16*antenna+8 +: 8];
    weight_q <= weights[16*antenna +: 8];
  end

  // MULTIPLY, FIRST STAGE
  // Each weight is split into a signed high nibble and an unsigned low
  // nibble, so a 16 x 8 product is two 16 x 4 partial products here.
  logic signed [3:0]  weight_i_high;
  logic signed [3:0]  weight_q_high;
  logic signed [4:0]  weight_i_low;
  logic signed [4:0]  weight_q_low;
  logic signed [19:0] i_wi_high;
  logic signed [19:0] i_wi_low;
  logic signed [19:0] q_wq_high;
  logic signed [19:0] q_wq_low;
  logic signed [19:0] i_wq_high;
  logic signed [19:0] i_wq_low;
  logic signed [19:0] q_wi_high;
  logic signed [19:0] q_wi_low;

  assign weight_i_high = weight_i[7:4];
  assign weight_q_high = weight_q[7:4];
  assign weight_i_low = {1'b0, weight_i[3:0]};
  assign weight_q_low = {1'b0, weight_q[3:0]};

  always_ff @(posedge product_clk) begin
    i_wi_high <= sample_i * weight_i_high;
    i_wi_low <= sample_i * weight_i_low;
    q_wq_high <= sample_q * weight_q_high;
    q_wq_low <= sample_q * weight_q_low;
    i_wq_high <= sample_i * weight_q_high;
    i_wq_low <= sample_i * weight_q_low;
    q_wi_high <= sample_q * weight_i_high;
    q_wi_low <= sample_q * weight_i_low;
  end

  // MULTIPLY, SECOND STAGE, AND PAIR ADD
  logic signed [24:0] pair_re;
  logic signed [24:0] pair_im;

  always_ff @(posedge pair_clk) begin
    pair_re <= ((25'(i_wi_high) - 25'(q_wq_high)) <<< 4) + 25'(i_wi_low) - 25'(q_wq_low);
    pair_im <= ((25'(i_wq_high) + 25'(q_wi_high)) <<< 4) + 25'(i_wq_low) + 25'(q_wi_low);
  end

  // ACCUMULATE
  logic signed [ACC_BITS-1:0] base_re;
  logic signed [ACC_BITS-1:0] base_im;

  assign base_re = pair_first ? '0 : sum_re;
  assign base_im = pair_first ? '0 : sum_im;

  always_ff @(posedge sum_clk) begin
    sum_re <= base_re + ACC_BITS'(pair_re);
    sum_im <= base_im + ACC_BITS'(pair_im);
  end

endmodule
