// Power of two IDFT bins a cycle, two stages deep.
module prach_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pair_valid,
  input  logic               pair_bins,
  input  logic signed [23:0] pair_first_re,
  input  logic signed [23:0] pair_first_im,
  input  logic signed [23:0] pair_second_re,
  input  logic signed [23:0] pair_second_im,

  output logic               power_valid,
  output logic               power_bins,
  output logic [31:0]        power_first,
  output logic [31:0]        power_second
);

  // SQUARE HALVES
  // Each 16-bit value y = x >> 8 is squared as y * y[15:8] * 256 + y * y[7:0],
  // the upper byte signed and the lower one unsigned.
  function automatic logic signed [24:0] upper_sum(input logic signed [15:0] re, input logic signed [15:0] im);
    logic signed [7:0] re_high;
    logic signed [7:0] im_high;
    re_high = re[15:8];
    im_high = im[15:8];
    return 25'(re) * 25'(re_high) + 25'(im) * 25'(im_high);
  endfunction

  function automatic logic signed [25:0] lower_sum(input logic signed [15:0] re, input logic signed [15:0] im);
    logic signed [8:0] re_low;
    logic signed [8:0] im_low;
    re_low = $signed({1'b0, re[7:0]});
    im_low = $signed({1'b0, im[7:0]});
    return 26'(re) * 26'(re_low) + 26'(im) * 26'(im_low);
  endfunction

  logic               half_valid;
  logic               half_bins;
  logic signed [24:0] first_upper;
  logic signed [25:0] first_lower;
  logic signed [24:0] second_upper;
  logic signed [25:0] second_lower;
  logic               half_clk;

  prach_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_bins <= 1'b0;
    end else begin
      half_valid <= pair_valid;
      half_bins <= pair_bins;
    end
  end

  always_ff @(posedge half_clk) begin
    first_upper <= upper_sum(pair_first_re[23:8], pair_first_im[23:8]);
    first_lower <= lower_sum(pair_first_re[23:8], pair_first_im[23:8]);
    second_upper <= upper_sum(pair_second_re[23:8], pair_second_im[23:8]);
    second_lower <= lower_sum(pair_second_re[23:8], pair_second_im[23:8]);
  end

  // POWER
  logic power_clk;

  prach_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (half_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_bins <= 1'b0;
    end else begin
      power_valid <= half_valid;
      power_bins <= half_bins;
    end
  end

  always_ff @(posedge power_clk) begin
    power_first <= 32'((34'(first_upper) <<< 8) + 34'(first_lower));
    power_second <= 32'((34'(second_upper) <<< 8) + 34'(second_lower));
  end

endmodule
