// Occasion tracking: which beams open, join and close an occasion.
module prach_corr_occasion
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [15:0] beam_tag,
  input  logic [2:0]  beam_index,
  input  logic        active_valid,     // a swap has been taken since reset
  input  logic [3:0]  repetition_last,  // N - 1 of the occasion copy
  input  logic [1:0]  occasion_last,    // F - 1 of the occasion copy
  output logic        open_now,
  output logic        replace_now,      // opening beam while an occasion is open
  output logic        close_now,
  output logic        beam_accept
);

  localparam int IDLE_BITS = $clog2(TIMEOUT);

  logic [1:0] occasion;
  logic [3:0] repetition;
  logic [7:0] tone;

  assign occasion = beam_tag[13:12];
  assign repetition = beam_tag[11:8];
  assign tone = beam_tag[7:0];

  // TONE BOUNDARY
  // A beam starts a tone when its tag changes, or when its index does not
  // rise, so a repeated tag still counts as a new tone.
  logic        previous_valid;
  logic [15:0] previous_tag;
  logic [2:0]  previous_index;
  logic        new_tone;

  assign new_tone = !previous_valid || beam_tag != previous_tag || beam_index <= previous_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_tag <= '0;
      previous_index <= '0;
    end else if (beam_valid) begin
      previous_valid <= 1'b1;
      previous_tag <= beam_tag;
      previous_index <= beam_index;
    end
  end

  // OPEN AND ACCEPT
  logic occasion_open;

  assign open_now = beam_valid && new_tone && active_valid && beam_tag[13:0] == '0;
  assign replace_now = open_now && occasion_open;
  assign beam_accept = beam_valid && tone < 8'(TONES) && (occasion_open || open_now);

  // CLOSE
  logic                 closing_tone;
  logic                 closing_beam;
  logic [IDLE_BITS-1:0] idle_count;
  logic [IDLE_BITS-1:0] idle_last;
  logic                 idle_done;

  assign closing_tone = occasion == occasion_last && repetition == repetition_last && tone == 8'(TONES - 1);
  assign closing_beam = beam_valid && occasion_open && closing_tone && beam_index == 3'd7;
  assign idle_last = occasion_last == 2'd3 ? IDLE_BITS'(TIMEOUT_F4 - 1) : IDLE_BITS'(TIMEOUT - 1);
  assign idle_done = occasion_open && !beam_valid && idle_count == idle_last;
  assign close_now = !open_now && (closing_beam || idle_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_open <= 1'b0;
      idle_count <= '0;
    end else begin
      if (open_now) begin
        occasion_open <= 1'b1;
      end else if (close_now) begin
        occasion_open <= 1'b0;
      end

      if (!occasion_open || beam_valid) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

endmodule
