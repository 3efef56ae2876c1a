// Input scaling of one partial-sum component to 16 bits, in two stages.
module prach_corr_scale (
  input  logic               clk,
  input  logic signed [31:0] sample,
  input  logic [3:0]         shift,
  output logic signed [15:0] scaled
);

  // SHIFT
  // (x + 2^(s-1)) >> s equals (x >> s) plus bit s-1 of x, so the rounding
  // add shrinks to an increment after the shift.
  logic signed [31:0] shifted;
  logic               round_bit;

  assign shifted = sample >>> shift;
  assign round_bit = shift != 4'd0 && sample[5'(shift) - 5'd1];

  logic [15:0] low;
  logic        round;
  logic        above;                     // shifted value over 32,767
  logic        below;                     // shifted value under -32,768

  always_ff @(posedge clk) begin
    low <= shifted[15:0];
    round <= round_bit;
    above <= !shifted[31] && shifted[30:15] != '0;
    below <= shifted[31] && shifted[30:15] != '1;
  end

  // ROUND AND SATURATE
  // Below the range the low bits can read 0x7fff, whose round-up looks like a
  // positive overflow, so the negative test comes first.
  logic [16:0] rounded;

  assign rounded = {low[15], low} + 17'(round);

  always_ff @(posedge clk) begin
    if (below) begin
      scaled <= 16'sh8000;
    end else if (above || (!rounded[16] && rounded[15])) begin
      scaled <= 16'sh7fff;
    end else begin
      scaled <= rounded[15:0];
    end
  end

endmodule
