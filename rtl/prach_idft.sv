// In-place 256-point IDFT buffer over two register files, with its read and write scheduling.
module prach_idft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               step_valid,
  input  logic [10:0]        step,            // stage and butterfly, stage 8 being the noise reads
  input  logic               bins_valid,
  input  logic [6:0]         bins_pair,       // reads bins 2 bins_pair and 2 bins_pair + 1

  input  logic               load_valid,
  input  logic [7:0]         load_tone,
  input  logic signed [15:0] load_re,
  input  logic signed [15:0] load_im,
  input  logic signed [15:0] load_cos,
  input  logic signed [15:0] load_sin,

  output logic               power_valid,
  output logic               power_bins,      // the pair is two bins in order, not a noise read
  output logic [31:0]        power_first,
  output logic [31:0]        power_second
);

  // OPERAND ADDRESSES
  // A butterfly of span h pairs index i (bit h clear) with i + h. Both indices
  // and the two bins of a pair differ in one bit, so their XOR banks differ.
  logic [3:0] stage;
  logic [2:0] order;
  logic [2:0] span_bit;
  logic [7:0] index;
  logic [7:0] low_mask;
  logic [7:0] first;
  logic [7:0] second;
  logic [6:0] twiddle;
  logic       zero_second;
  logic       butterfly;
  logic       issue;

  assign stage = step[10:7];
  assign order = (stage == 4'd8) ? 3'd7 : stage[2:0];
  assign span_bit = 3'd7 - order;
  assign index = {1'b0, step[6:0]};
  assign low_mask = (8'd1 << span_bit) - 8'd1;

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++)
      reverse7[bit_index] = value[6 - bit_index];
  endfunction

  always_comb begin
    if (bins_valid) begin
      first = {1'b0, reverse7(bins_pair)};
      second = {1'b1, reverse7(bins_pair)};
    end else begin
      first = ((index << 1) & ~((low_mask << 1) | 8'd1)) | (index & low_mask);
      second = first | (8'd1 << span_bit);
    end
  end

  assign twiddle = 7'(step[6:0] << order);
  assign zero_second = (stage == 4'd0) && (step[6:0] >= 7'd11);
  assign butterfly = step_valid && (stage != 4'd8);
  assign issue = step_valid | bins_valid;

  // READ ISSUE
  logic            read_enable;
  logic [1:0][6:0] raddr;
  logic            issue_butterfly;
  logic            issue_bins;
  logic            issue_first_bank;
  logic [6:0]      issue_first_addr;
  logic [6:0]      issue_second_addr;
  logic [6:0]      issue_twiddle;
  logic            issue_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      issue_butterfly <= 1'b0;
      issue_bins <= 1'b0;
    end else begin
      read_enable <= issue;
      issue_butterfly <= butterfly;
      issue_bins <= bins_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      raddr[0] <= (^first) ? second[7:1] : first[7:1];
      raddr[1] <= (^first) ? first[7:1] : second[7:1];
      issue_first_bank <= ^first;
      issue_first_addr <= first[7:1];
      issue_second_addr <= second[7:1];
      issue_twiddle <= twiddle;
      issue_zero <= zero_second;
    end
  end

  // MACROS
  logic [1:0]       wen;
  logic [1:0][6:0]  waddr;
  logic [1:0][63:0] wdata;
  logic [1:0][63:0] rdata;

  // Write enables are masked by reset, so a random start state cannot write.
  prach_rf_128x64 u_rf0 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (raddr[0]),
    .rdata (rdata[0]),
    .wen   (wen[0] & rst_n),
    .waddr (waddr[0]),
    .wdata (wdata[0])
  );

  prach_rf_128x64 u_rf1 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (raddr[1]),
    .rdata (rdata[1]),
    .wen   (wen[1] & rst_n),
    .waddr (waddr[1]),
    .wdata (wdata[1])
  );

  // READ DATA
  logic               read_butterfly;
  logic               read_bins;
  logic               read_pending;
  logic               read_first_bank;
  logic [6:0]         read_first_addr;
  logic [6:0]         read_second_addr;
  logic [6:0]         read_twiddle;
  logic               read_zero;
  logic               data_butterfly;
  logic               data_bins;
  logic               data_read;
  logic               data_first_bank;
  logic [6:0]         data_first_addr;
  logic [6:0]         data_second_addr;
  logic [6:0]         data_twiddle;
  logic               data_zero;
  logic [1:0][23:0]   data_re;
  logic [1:0][23:0]   data_im;
  logic               data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_butterfly <= 1'b0;
      read_bins <= 1'b0;
      data_read <= 1'b0;
      data_butterfly <= 1'b0;
      data_bins <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_butterfly <= issue_butterfly;
      read_bins <= issue_bins;
      data_read <= read_pending;
      data_butterfly <= read_butterfly;
      data_bins <= read_bins;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_first_bank <= issue_first_bank;
      read_first_addr <= issue_first_addr;
      read_second_addr <= issue_second_addr;
      read_twiddle <= issue_twiddle;
      read_zero <= issue_zero;
    end
  end

  prach_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Only the low 24 bits of each half are kept, which holds every IDFT value.
  always_ff @(posedge data_clk) begin
    data_first_bank <= read_first_bank;
    data_first_addr <= read_first_addr;
    data_second_addr <= read_second_addr;
    data_twiddle <= read_twiddle;
    data_zero <= read_zero;
    data_re[0] <= rdata[0][55:32];
    data_im[0] <= rdata[0][23:0];
    data_re[1] <= rdata[1][55:32];
    data_im[1] <= rdata[1][23:0];
  end

  // OPERANDS
  // Stage 0 takes zero for every index from 139 up, so the load writes only
  // the 139 correlated tones.
  logic signed [23:0] first_re;
  logic signed [23:0] first_im;
  logic signed [23:0] second_re;
  logic signed [23:0] second_im;
  logic               substitute;

  assign substitute = data_butterfly && data_zero;
  assign first_re = $signed(data_re[data_first_bank]);
  assign first_im = $signed(data_im[data_first_bank]);
  assign second_re = substitute ? '0 : $signed(data_re[~data_first_bank]);
  assign second_im = substitute ? '0 : $signed(data_im[~data_first_bank]);

  // BUTTERFLY
  prach_butterfly u_butterfly (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .butterfly_valid (data_butterfly),
    .power_request   (data_read & ~data_butterfly),
    .power_bins_in   (data_bins),
    .first_re        (first_re),
    .first_im        (first_im),
    .second_re       (second_re),
    .second_im       (second_im),
    .twiddle         (data_twiddle),
    .first_bank      (data_first_bank),
    .first_addr      (data_first_addr),
    .second_addr     (data_second_addr),
    .load_valid      (load_valid),
    .load_tone       (load_tone),
    .load_re         (load_re),
    .load_im         (load_im),
    .load_cos        (load_cos),
    .load_sin        (load_sin),
    .wen             (wen),
    .waddr           (waddr),
    .wdata           (wdata),
    .power_valid     (power_valid),
    .power_bins      (power_bins),
    .power_first     (power_first),
    .power_second    (power_second)
  );

  // CHECKS
  // The checks start after the first reset, because the state before it is arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Each register file takes one read a cycle, never at the address it writes.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (issue)
        assert ((^first) != (^second));
      assert (!(step_valid && bins_valid));
      assert (!(load_valid && data_butterfly));
      for (int bank = 0; bank < 2; bank++)
        assert (!(read_enable && wen[bank] && raddr[bank] == waddr[bank]));
    end
  end

endmodule
