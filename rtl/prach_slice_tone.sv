// Tone port register, beat acceptance and the beam and antenna schedule.
module prach_slice_tone
  import prach_pkg::*;
#(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tone_valid,
  input  logic [15:0]           tone_info,
  input  logic [511:0]          tone_data,
  input  logic                  weights_ready,     // a weight set is active

  output logic [15:0]           info,
  output logic [511:0]          data,
  output logic                  accept,
  output logic                  running,           // valid bit of the tone register
  output logic [2:0]            beam,
  output logic [INDEX_BITS-1:0] antenna,
  output logic                  beam_step,         // last antenna of beams 0 to 6

  output logic                  select_valid,
  output logic                  product_valid,
  output logic                  pair_valid,
  output logic                  pair_first,
  output logic                  beam_done,
  output logic [2:0]            done_beam,

  output logic                  status_early,
  output logic                  status_ignored
);

  localparam logic [INDEX_BITS-1:0] LAST_ANTENNA = INDEX_BITS'(K - 1);

  logic [1:0] kind;
  logic       tone_beat;
  logic       in_range;
  logic       last_cycle;
  logic       tone_clk;

  // ACCEPTANCE
  // The counters rest at beam 7 and the last antenna between tones, so the
  // last cycle of a tone and an idle slice both take a new beat.
  assign kind = tone_info[15:14];
  assign tone_beat = tone_valid & rst_n & (kind == 2'(KIND_TONE));
  assign in_range = tone_info[7:0] < 8'(TONES);
  assign last_cycle = (beam == 3'd7) & (antenna == LAST_ANTENNA);
  assign accept = tone_beat & weights_ready & last_cycle & in_range;
  assign beam_step = (antenna == LAST_ANTENNA) & (beam != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_early <= 1'b0;
      status_ignored <= 1'b0;
    end else begin
      status_early <= tone_beat & weights_ready & ~last_cycle;
      status_ignored <= tone_valid & kind[1];
    end
  end

  // TONE REGISTER
  prach_clock_gate u_tone_gate (
    .clk       (clk),
    .enable    (accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    info <= tone_info;
    data <= tone_data;
  end

  // SCHEDULE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      beam <= 3'd7;
      antenna <= LAST_ANTENNA;
    end else if (accept) begin
      running <= 1'b1;
      beam <= 3'd0;
      antenna <= '0;
    end else if (antenna != LAST_ANTENNA) begin
      antenna <= antenna + 1'b1;
    end else if (beam != 3'd7) begin
      beam <= beam + 3'd1;
      antenna <= '0;
    end else begin
      running <= 1'b0;
    end
  end

  // LANE PIPELINE CONTROL
  logic                  select_first;
  logic                  select_last;
  logic [2:0]            select_beam;
  logic                  product_first;
  logic                  product_last;
  logic [2:0]            product_beam;
  logic                  pair_last;
  logic [2:0]            pair_beam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      beam_done <= 1'b0;
    end else begin
      select_valid <= running;
      product_valid <= select_valid;
      pair_valid <= product_valid;
      beam_done <= pair_valid & pair_last;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= antenna == '0;
    select_last <= antenna == LAST_ANTENNA;
    select_beam <= beam;
    product_first <= select_first;
    product_last <= select_last;
    product_beam <= select_beam;
    pair_first <= product_first;
    pair_last <= product_last;
    pair_beam <= product_beam;
    done_beam <= pair_beam;
  end

endmodule
