// Noise sum of one power delay profile and the detection level scaled from it.
module prach_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] factor,          // unsigned 8.8, taken at start
  input  logic        noise_valid,
  input  logic [31:0] power_first,
  input  logic [31:0] power_second,
  output logic [39:0] level,
  output logic        level_ready
);

  // NOISE SUM
  logic [6:0]  pairs;
  logic        summing;
  logic        scaling;
  logic [3:0]  steps;
  logic [15:0] factor_bits;
  logic [39:0] noise;
  logic        noise_clk;
  logic        level_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs <= '0;
      summing <= 1'b0;
      scaling <= 1'b0;
      steps <= '0;
      level_ready <= 1'b0;
    end else if (start) begin
      pairs <= '0;
      summing <= 1'b1;
      scaling <= 1'b0;
      steps <= '0;
      level_ready <= 1'b0;
    end else begin
      if (summing && noise_valid) begin
        pairs <= pairs + 7'd1;
        if (pairs == 7'd127) begin
          summing <= 1'b0;
          scaling <= 1'b1;
        end
      end
      if (scaling) begin
        steps <= steps + 4'd1;
        if (steps == 4'd15) begin
          scaling <= 1'b0;
          level_ready <= 1'b1;
        end
      end
    end
  end

  prach_clock_gate u_noise_gate (
    .clk       (clk),
    .enable    (start | (summing & noise_valid)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (start)
      noise <= '0;
    else
      noise <= noise + 40'(power_first) + 40'(power_second);
  end

  // LEVEL
  // The product factor * noise is formed one factor bit a cycle from the
  // least significant end, halving after every add. The bits shifted out are
  // exactly the 16 that the scaling drops, so no wider register is needed.
  logic [40:0] partial;

  assign partial = {1'b0, level} + (factor_bits[0] ? {1'b0, noise} : 41'd0);

  prach_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (start | scaling),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (start) begin
      level <= '0;
      factor_bits <= factor;
    end else begin
      level <= partial[40:1];
      factor_bits <= factor_bits >> 1;
    end
  end

endmodule
