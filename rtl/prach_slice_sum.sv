// Sum of the lane accumulators, one beam every K cycles.
module prach_slice_sum
  import prach_pkg::*;
#(
  parameter int ACC_BITS = 27
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [LANES-1:0][ACC_BITS-1:0] lane_re,
  input  logic [LANES-1:0][ACC_BITS-1:0] lane_im,
  input  logic                           beam_done,
  input  logic [2:0]                     done_beam,
  input  logic [15:0]                    info,        // tone register

  output logic                           local_valid,
  output logic [15:0]                    local_tag,
  output logic [2:0]                     local_beam,
  output logic signed [28:0]             local_re,
  output logic signed [28:0]             local_im
);

  localparam int GROUPS = (LANES + 1) / 2;
  localparam int GROUP_BITS = ACC_BITS + 1;

  logic sum_clk;
  logic tag_clk;

  // FIRST LEVEL
  // Lane pairs are added and registered in the one cycle in which the
  // accumulators hold a finished beam.
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_re;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_im;

  prach_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (beam_done),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    if (2 * group + 1 < LANES) begin : g_pair
      always_ff @(posedge sum_clk) begin
        group_re[group] <= GROUP_BITS'(signed'(lane_re[2*group])) + GROUP_BITS'(signed'(lane_re[2*group+1]));
        group_im[group] <= GROUP_BITS'(signed'(lane_im[2*group])) + GROUP_BITS'(signed'(lane_im[2*group+1]));
      end
    end else begin : g_single
      always_ff @(posedge sum_clk) begin
        group_re[group] <= GROUP_BITS'(signed'(lane_re[2*group]));
        group_im[group] <= GROUP_BITS'(signed'(lane_im[2*group]));
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    local_beam <= done_beam;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= beam_done;
    end
  end

  // SECOND LEVEL
  always_comb begin
    local_re = '0;
    local_im = '0;
    for (int group = 0; group < GROUPS; group++) begin
      local_re = local_re + 29'(signed'(group_re[group]));
      local_im = local_im + 29'(signed'(group_im[group]));
    end
  end

  // TAG
  // The tag is taken from the tone register with beam 0 and held for the
  // other beams, because beam 7 is summed after the next beat may have
  // reloaded the tone register.
  prach_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (beam_done & (done_beam == 3'd0)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    local_tag <= info;
  end

endmodule
