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
  // and a load rotates the accumulated tone by the conjugate root. A power
  // request squares the bins y = x >> 8 of a pair, the first in re and the
  // second in im, with both squares added.
  logic signed [24:0] difference_re;
  logic signed [24:0] difference_im;
  logic signed [15:0] first_y_re;
  logic signed [15:0] first_y_im;
  logic signed [15:0] second_y_re;
  logic signed [15:0] second_y_im;
  logic [3:0][24:0]   operand;
  logic [3:0][15:0]   factor;

  assign difference_re = 25'(first_re) - 25'(second_re);
  assign difference_im = 25'(first_im) - 25'(second_im);
  assign first_y_re = first_re[23:8];
  assign first_y_im = first_im[23:8];
  assign second_y_re = second_re[23:8];
  assign second_y_im = second_im[23:8];

  always_comb begin
    if (power_request) begin
      operand = {25'(second_y_im), 25'(second_y_re), 25'(first_y_im), 25'(first_y_re)};
      factor = {second_y_im, second_y_re, first_y_im, first_y_re};
    end else if (load_valid) begin
      operand = {25'(load_im), 25'(load_re), 25'(load_im), 25'(load_re)};
      factor = {load_cos, load_sin, load_sin, load_cos};
    end else begin
      operand = {difference_im, difference_re, difference_im, difference_re};
      factor = {twiddle_cos(twiddle), twiddle_sin(twiddle), twiddle_sin(twiddle), twiddle_cos(twiddle)};
    end
  end

  // Radix-4 Booth digit k of q is -2 q[2k+1] + q[2k] + q[2k-1], kept as
  // {negative, two, one}. A subtracted product takes every digit negated.
  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic subtract);
    logic [16:0] bits;
    logic [2:0]  window;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      window = bits[2*k +: 3];
      booth_digits[3*k + 2] = window[2] ^ subtract;
      booth_digits[3*k + 1] = window == 3'b011 || window == 3'b100;
      booth_digits[3*k] = window[1] ^ window[0];
    end
  endfunction

  // SUM, DIFFERENCE AND DIGITS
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
  logic [3:0][23:0]   digits;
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
    multiplicand <= operand;
    digits[0] <= booth_digits(factor[0], 1'b0);
    digits[1] <= booth_digits(factor[1], ~power_request);
    digits[2] <= booth_digits(factor[2], 1'b0);
    digits[3] <= booth_digits(factor[3], 1'b0);
  end

  // PARTIAL PRODUCTS
  // Each product is the sum of eight Booth rows, one a digit, holding m or 2m
  // and inverted for a negative digit. A row's sign bit is flipped so that
  // one constant replaces the sign extensions, and the one that completes a
  // negation sits in the free low bits of the next row. The rows of both
  // products and the constant are reduced to three in carry-save form, and
  // the last level and the carry-propagate add wait for the next stage.
  localparam int ROWS = 18;
  localparam int LEVELS = 5;
  localparam logic [41:0] SIGNS = -(42'd43690 << 25);   // undoes the flipped sign bits of all 16 rows

  function automatic logic [41:0] booth_row(input logic [24:0] value, input logic [2:0] digit);
    logic [25:0] row;
    if (digit[1])
      row = {value, 1'b0};
    else if (digit[0])
      row = {value[24], value};
    else
      row = '0;
    row = row ^ {26{digit[2]}};
    return 42'({~row[25], row[24:0]});
  endfunction

  function automatic logic [1:0][41:0] full_add(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    logic [41:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[40:0], 1'b0, x ^ y ^ z};
  endfunction

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  // Row sets 0 and 1 are the re and im products, each over two multiplier
  // operands. Butterflies and loads round the 2^14 scaling away in the
  // constant row, and a power keeps every bit.
  logic [1:0][ROWS-1:0][41:0] rows;

  for (genvar set = 0; set < 2; set++) begin : g_rows
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign rows[set][8*side] = booth_row(multiplicand[2*set + side], digits[2*set + side][2:0]);

      for (genvar k = 1; k < 8; k++) begin : g_digit
        assign rows[set][8*side + k] = (booth_row(multiplicand[2*set + side], digits[2*set + side][3*k +: 3]) << (2 * k))
                                     | (42'(digits[2*set + side][3*k - 1]) << (2 * k - 2));
      end
    end

    assign rows[set][16] = SIGNS | (add_power ? 42'd0 : 42'd8192) | (42'(digits[2*set][23]) << 14);
    assign rows[set][17] = 42'(digits[2*set + 1][23]) << 14;
  end

  // CARRY-SAVE TREE
  logic [1:0][2:0][41:0] reduced;

  for (genvar set = 0; set < 2; set++) begin : g_tree
    logic [LEVELS:0][ROWS-1:0][41:0] tree;

    assign tree[0] = rows[set];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        assign tree[level + 1][2*group +: 2] = full_add(tree[level][3*group], tree[level][3*group + 1], tree[level][3*group + 2]);
      end

      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
        assign tree[level + 1][rest - GROUPS] = tree[level][rest];
      end

      for (genvar unused = rows_after(level + 1); unused < ROWS; unused++) begin : g_unused
        assign tree[level + 1][unused] = '0;
      end
    end

    assign reduced[set] = tree[LEVELS][2:0];
  end

  logic               part_valid;
  logic               part_power;
  logic               part_bins;
  logic               part_sum_write;
  logic               part_product_bank;
  logic [6:0]         part_first_addr;
  logic [6:0]         part_second_addr;
  logic signed [24:0] part_sum_re;
  logic signed [24:0] part_sum_im;
  logic [2:0][41:0]   re_rows;
  logic [2:0][41:0]   im_rows;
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
    re_rows <= reduced[0];
    im_rows <= reduced[1];
  end

  // PRODUCT
  logic [1:0][41:0] re_pair;
  logic [1:0][41:0] im_pair;
  logic [41:0]      product_re;
  logic [41:0]      product_im;
  logic [63:0]      product_word;
  logic [63:0]      sum_word;

  assign re_pair = full_add(re_rows[0], re_rows[1], re_rows[2]);
  assign im_pair = full_add(im_rows[0], im_rows[1], im_rows[2]);
  assign product_re = re_pair[0] + re_pair[1];
  assign product_im = im_pair[0] + im_pair[1];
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
