// Radix-2 butterfly, root product and bin power of the IDFT on one pipelined complex multiplier.
module prach_butterfly
  import prach_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               butterfly_valid,
  input  logic               power_request,
  input  logic               power_bins_in,
  input  logic signed [23:0] first_re,
  input  logic signed [23:0] first_im,
  input  logic signed [23:0] second_re,
  input  logic signed [23:0] second_im,
  input  logic [6:0]         twiddle,
  input  logic               first_bank,
  input  logic [6:0]         first_addr,
  input  logic [6:0]         second_addr,

  input  logic               load_valid,
  input  logic [7:0]         load_tone,
  input  logic signed [15:0] load_re,
  input  logic signed [15:0] load_im,
  input  logic signed [15:0] load_cos,
  input  logic signed [15:0] load_sin,

  output logic [1:0]         wen,
  output logic [1:0][6:0]    waddr,
  output logic [1:0][63:0]   wdata,

  output logic               power_valid,
  output logic               power_bins,
  output logic [31:0]        power_first,
  output logic [31:0]        power_second
);

  // OPERANDS
  // The multiplier forms re = m0 q0 - m1 q1 and im = m2 q2 + m3 q3. A
  // butterfly rotates a - b by the twiddle and writes a + b back as it is,
  // a load rotates the accumulated tone by the conjugate root, and a power
  // request squares the two bins y = x >> 8 of a pair, one in re and one in im.
  logic signed [24:0] difference_re;
  logic signed [24:0] difference_im;
  logic signed [15:0] first_y_re;
  logic signed [15:0] first_y_im;
  logic signed [15:0] second_y_re;
  logic signed [15:0] second_y_im;

  assign difference_re = 25'(first_re) - 25'(second_re);
  assign difference_im = 25'(first_im) - 25'(second_im);
  assign first_y_re = first_re[23:8];
  assign first_y_im = first_im[23:8];
  assign second_y_re = second_re[23:8];
  assign second_y_im = second_im[23:8];

  logic               add_valid;
  logic               add_power;
  logic               add_bins;
  logic               add_sum_write;
  logic               add_product_bank;
  logic [6:0]         add_first_addr;
  logic [6:0]         add_second_addr;
  logic signed [24:0] add_sum_re;
  logic signed [24:0] add_sum_im;
  logic [3:0][24:0]   multiplicand;
  logic [3:0][15:0]   multiplier;
  logic               add_clk;

  prach_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (butterfly_valid | load_valid | power_request),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_power <= 1'b0;
      add_bins <= 1'b0;
    end else begin
      add_valid <= butterfly_valid | load_valid | power_request;
      add_power <= power_request;
      add_bins <= power_bins_in;
    end
  end

  always_ff @(posedge add_clk) begin
    add_sum_write <= butterfly_valid;
    add_product_bank <= load_valid ? ^load_tone : ~first_bank;
    add_first_addr <= first_addr;
    add_second_addr <= load_valid ? load_tone[7:1] : second_addr;
    add_sum_re <= 25'(first_re) + 25'(second_re);
    add_sum_im <= 25'(first_im) + 25'(second_im);
    if (power_request) begin
      multiplicand[0] <= 25'(first_y_re);
      multiplicand[1] <= -25'(first_y_im);
      multiplicand[2] <= 25'(second_y_re);
      multiplicand[3] <= 25'(second_y_im);
      multiplier[0] <= first_y_re;
      multiplier[1] <= first_y_im;
      multiplier[2] <= second_y_re;
      multiplier[3] <= second_y_im;
    end else if (load_valid) begin
      multiplicand[0] <= 25'(load_re);
      multiplicand[1] <= 25'(load_im);
      multiplicand[2] <= 25'(load_re);
      multiplicand[3] <= 25'(load_im);
      multiplier[0] <= load_cos;
      multiplier[1] <= load_sin;
      multiplier[2] <= load_sin;
      multiplier[3] <= load_cos;
    end else begin
      multiplicand[0] <= difference_re;
      multiplicand[1] <= difference_im;
      multiplicand[2] <= difference_re;
      multiplicand[3] <= difference_im;
      multiplier[0] <= twiddle_cos(twiddle);
      multiplier[1] <= twiddle_sin(twiddle);
      multiplier[2] <= twiddle_sin(twiddle);
      multiplier[3] <= twiddle_cos(twiddle);
    end
  end

  // PARTIAL PRODUCTS
  // Each multiplier is split into a signed upper and an unsigned lower byte,
  // which halves the depth of this stage. The bytes are put together after
  // the register.
  function automatic logic signed [32:0] times_high(input logic [24:0] value, input logic [15:0] factor);
    return 33'($signed(value)) * 33'($signed(factor[15:8]));
  endfunction

  function automatic logic signed [33:0] times_low(input logic [24:0] value, input logic [15:0] factor);
    return 34'($signed(value)) * 34'($signed({1'b0, factor[7:0]}));
  endfunction

  logic               part_valid;
  logic               part_power;
  logic               part_bins;
  logic               part_sum_write;
  logic               part_product_bank;
  logic [6:0]         part_first_addr;
  logic [6:0]         part_second_addr;
  logic signed [24:0] part_sum_re;
  logic signed [24:0] part_sum_im;
  logic signed [33:0] re_high;
  logic signed [33:0] re_low;
  logic signed [33:0] im_high;
  logic signed [33:0] im_low;
  logic               part_clk;

  prach_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (add_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_power <= 1'b0;
      part_bins <= 1'b0;
    end else begin
      part_valid <= add_valid;
      part_power <= add_power;
      part_bins <= add_bins;
    end
  end

  always_ff @(posedge part_clk) begin
    part_sum_write <= add_sum_write;
    part_product_bank <= add_product_bank;
    part_first_addr <= add_first_addr;
    part_second_addr <= add_second_addr;
    part_sum_re <= add_sum_re;
    part_sum_im <= add_sum_im;
    re_high <= 34'(times_high(multiplicand[0], multiplier[0])) - 34'(times_high(multiplicand[1], multiplier[1]));
    re_low <= times_low(multiplicand[0], multiplier[0]) - times_low(multiplicand[1], multiplier[1]);
    im_high <= 34'(times_high(multiplicand[2], multiplier[2])) + 34'(times_high(multiplicand[3], multiplier[3]));
    im_low <= times_low(multiplicand[2], multiplier[2]) + times_low(multiplicand[3], multiplier[3]);
  end

  // PRODUCT
  // Butterflies and loads round the 2^14 scaling away, and a power keeps
  // every bit.
  logic signed [41:0] rounding;
  logic signed [41:0] product_re;
  logic signed [41:0] product_im;
  logic [63:0]        product_word;
  logic [63:0]        sum_word;

  assign rounding = part_power ? 42'sd0 : 42'sd8192;
  assign product_re = (42'(re_high) <<< 8) + 42'(re_low) + rounding;
  assign product_im = (42'(im_high) <<< 8) + 42'(im_low) + rounding;
  assign product_word = {32'(product_re[39:14]), 32'(product_im[39:14])};
  assign sum_word = {32'(part_sum_re), 32'(part_sum_im)};

  // WRITE PORTS
  // A power goes out on the write data registers of register file 0, with
  // both write enables low.
  logic write_clk;

  prach_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (part_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen <= '0;
      power_valid <= 1'b0;
      power_bins <= 1'b0;
    end else begin
      wen[0] <= part_valid & ~part_power & (~part_product_bank | part_sum_write);
      wen[1] <= part_valid & ~part_power & (part_product_bank | part_sum_write);
      power_valid <= part_valid & part_power;
      power_bins <= part_bins;
    end
  end

  always_ff @(posedge write_clk) begin
    if (part_power) begin
      wdata[0] <= {product_re[31:0], product_im[31:0]};
    end else if (part_product_bank) begin
      waddr[0] <= part_first_addr;
      wdata[0] <= sum_word;
      waddr[1] <= part_second_addr;
      wdata[1] <= product_word;
    end else begin
      waddr[0] <= part_second_addr;
      wdata[0] <= product_word;
      waddr[1] <= part_first_addr;
      wdata[1] <= sum_word;
    end
  end

  assign power_first = wdata[0][63:32];
  assign power_second = wdata[0][31:0];

endmodule
