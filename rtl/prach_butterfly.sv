// Radix-2 butterfly and correlation multiply of the IDFT, three stages deep.
module prach_butterfly
  import prach_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               bfly_valid,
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
  output logic [1:0][63:0]   wdata
);

  // SUM AND DIFFERENCE
  logic               sum_valid;
  logic               sum_write;                // the butterfly also writes a + b
  logic               sum_bank;                 // macro taking the product
  logic [6:0]         sum_first_addr;
  logic [6:0]         sum_second_addr;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] diff_re;
  logic signed [24:0] diff_im;
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic               sum_clk;

  prach_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (bfly_valid | load_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= bfly_valid | load_valid;
  end

  always_ff @(posedge sum_clk) begin
    if (load_valid) begin
      sum_write <= 1'b0;
      sum_bank <= ^load_tone;
      sum_second_addr <= load_tone[7:1];
      diff_re <= 25'(load_re);
      diff_im <= 25'(load_im);
      coef_cos <= load_cos;
      coef_sin <= load_sin;
    end else begin
      sum_write <= 1'b1;
      sum_bank <= ~first_bank;
      sum_second_addr <= second_addr;
      diff_re <= 25'(first_re) - 25'(second_re);
      diff_im <= 25'(first_im) - 25'(second_im);
      coef_cos <= twiddle_cos(twiddle);
      coef_sin <= twiddle_sin(twiddle);
    end
    sum_first_addr <= first_addr;
    sum_re <= 25'(first_re) + 25'(second_re);
    sum_im <= 25'(first_im) + 25'(second_im);
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper and an unsigned lower byte,
  // which halves the multiplier depth of this stage.
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign cos_high = coef_cos[15:8];
  assign cos_low = $signed({1'b0, coef_cos[7:0]});
  assign sin_high = coef_sin[15:8];
  assign sin_low = $signed({1'b0, coef_sin[7:0]});

  logic               part_valid;
  logic               part_write;
  logic               part_bank;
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
    .enable    (sum_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= sum_valid;
  end

  always_ff @(posedge part_clk) begin
    part_write <= sum_write;
    part_bank <= sum_bank;
    part_first_addr <= sum_first_addr;
    part_second_addr <= sum_second_addr;
    part_sum_re <= sum_re;
    part_sum_im <= sum_im;
    re_high <= diff_re * cos_high - diff_im * sin_high;
    re_low <= diff_re * cos_low - diff_im * sin_low;
    im_high <= diff_re * sin_high + diff_im * cos_high;
    im_low <= diff_re * sin_low + diff_im * cos_low;
  end

  // ROUNDED PRODUCT
  logic signed [41:0] product_re;
  logic signed [41:0] product_im;
  logic [63:0]        product_word;
  logic [63:0]        sum_word;

  assign product_re = (42'(re_high) <<< 8) + 42'(re_low) + 42'sd8192;
  assign product_im = (42'(im_high) <<< 8) + 42'(im_low) + 42'sd8192;
  assign product_word = {32'(product_re[39:14]), 32'(product_im[39:14])};
  assign sum_word = {32'(part_sum_re), 32'(part_sum_im)};

  // WRITE PORTS
  logic write_clk;

  prach_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (part_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      wen <= '0;
    else
      for (int bank = 0; bank < 2; bank++)
        wen[bank] <= part_valid & ((part_bank == bank[0]) | part_write);
  end

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (part_bank == bank[0]) begin
        waddr[bank] <= part_second_addr;
        wdata[bank] <= product_word;
      end else begin
        waddr[bank] <= part_first_addr;
        wdata[bank] <= sum_word;
      end
    end
  end

endmodule
