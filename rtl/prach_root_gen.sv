// Conjugate Zadoff-Chu root in the frequency domain, one tone per step.
module prach_root_gen
  import prach_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [7:0]         root_w,
  input  logic               advance,
  output logic signed [15:0] conj_cos,
  output logic signed [15:0] conj_sin
);

  // The accumulators run on the negated phase, so the table gives the
  // conjugate root with no negation in the datapath. Phase k is
  // -70 (w k^2 + k) mod 139, its first difference starts at -70 (w + 1) and
  // its second difference is -w.

  function automatic logic [7:0] add139(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 9'd139)
      sum = sum - 9'd139;
    return sum[7:0];
  endfunction

  // Multiplying by 70 modulo 139 halves, because 2 * 70 = 140.
  function automatic logic [7:0] half139(input logic [7:0] value);
    logic [8:0] odd;
    odd = {1'b0, value} + 9'd139;
    if (value[0])
      return odd[8:1];
    return {1'b0, value[7:1]};
  endfunction

  logic [7:0] phase;
  logic [7:0] slope;
  logic [7:0] curve;
  logic [7:0] next_phase;

  assign next_phase = add139(phase, slope);

  // STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slope <= '0;
      curve <= '0;
    end else if (start) begin
      phase <= '0;
      slope <= half139(8'd138 - root_w);
      curve <= (root_w == '0) ? '0 : 8'd139 - root_w;
    end else if (advance) begin
      phase <= next_phase;
      slope <= add139(slope, curve);
    end
  end

  // TABLE
  // The table output is registered beside the phase, with the phase-0 entry
  // loaded at start, so start reaches only the output register and not the
  // table's address.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      conj_cos <= root_cos(8'd0);
      conj_sin <= root_sin(8'd0);
    end else if (advance) begin
      conj_cos <= root_cos(next_phase);
      conj_sin <= root_sin(next_phase);
    end
  end

endmodule
