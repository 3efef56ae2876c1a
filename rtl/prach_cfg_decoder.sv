// Configuration packet decoder and weight-set swap judge.
module prach_cfg_decoder
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tone_valid,         // group 0 only
  input  logic [15:0]  tone_info,
  input  logic [127:0] tone_packet,
  output logic [4:0]   command_valid,      // slices 0 to 3, then the correlator
  output logic         command_load,       // every beat on group 0: the stages take address and data
  output logic [7:0]   command_addr,
  output logic [63:0]  command_data,
  output logic         refused
);

  // DECODE
  logic [1:0]  beat_kind;
  logic [3:0]  unit;
  logic [7:0]  addr;
  logic [63:0] data;
  logic        is_packet;
  logic        is_tone;
  logic        slice_addr_known;
  logic        correlator_addr_known;
  logic        occasion_addr;
  logic [3:0]  to_slice;
  logic        to_correlator;
  logic        arm;

  // The beat is decoded from the port, and the partitions' stages register
  // the command, so a swap reaches every slice in the cycle after its beat,
  // when the next tone can come.
  assign beat_kind = tone_info[15:14];
  assign unit = tone_packet[127:124];
  assign addr = tone_packet[71:64];
  assign data = tone_packet[63:0];
  assign is_packet = tone_valid && beat_kind == KIND_CONFIG[1:0];
  assign is_tone = tone_valid && beat_kind == KIND_TONE[1:0];

  assign slice_addr_known = !addr[7] && !addr[5];
  assign occasion_addr = !addr[7] && addr[5:0] == 6'b001100;
  assign correlator_addr_known = (!addr[7] && addr[5:2] < 4'd3) || occasion_addr;

  for (genvar k = 0; k < 4; k++) begin : g_to_slice
    assign to_slice[k] = is_packet && unit == k && slice_addr_known;
  end

  assign to_correlator = is_packet && unit == UNIT_CORRELATOR && correlator_addr_known;
  assign arm = is_packet && unit == UNIT_TOP && addr == 8'h00;

  // REGISTER SETS
  logic [1:0][3:0] last_repetition;        // N - 1 of each set
  logic [1:0][1:0] last_occasion;          // F - 1 of each set
  logic            active_valid;
  logic            active_set;
  logic            armed;
  logic            occasion_write;
  logic            closing;
  logic            first_arm;
  logic            swap;
  logic            new_set;

  // Mirror the correlator's occasion register, which refuses the active set
  assign occasion_write = to_correlator && occasion_addr && !(active_valid && active_set == addr[6]);

  // The active set's closing tag is kept in a register of its own, loaded at
  // each swap. The active set takes no write (occasion_write), so the register
  // equals the active set's fields whenever closing can be seen (armed).
  logic [5:0] active_tag;                  // {F - 1, N - 1} of the active set

  assign closing = is_tone
                && armed
                && tone_info[13:8] == active_tag
                && tone_info[7:0] == 8'd138;
  assign first_arm = arm && !active_valid;
  assign swap = first_arm || closing;
  assign new_set = first_arm ? 1'b0 : !active_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_repetition <= {4'd11, 4'd11};
      last_occasion <= {2'd3, 2'd3};
    end else if (occasion_write) begin
      last_repetition[addr[6]] <= data[3:0];
      last_occasion[addr[6]] <= data[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_tag <= {2'd3, 4'd11};
    end else if (swap) begin
      active_tag <= {last_occasion[new_set], last_repetition[new_set]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_set <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (swap) begin
        active_valid <= 1'b1;
        active_set <= new_set;
      end
      if (arm && active_valid) begin
        armed <= 1'b1;
      end else if (closing) begin
        armed <= 1'b0;
      end
    end
  end

  // COMMAND
  // The stages take address and data on every beat of group 0, and a
  // partition reads them only with its valid, so the stages' clock gates wait
  // for the port's valid alone and not for the decode. A swap sets the whole
  // address and data bit 0, which are all that a partition reads with it.
  assign command_valid = swap ? 5'b11111 : {to_correlator, to_slice};
  assign command_load = tone_valid;
  assign command_addr = swap ? CFG_SWAP : addr;
  assign command_data = {data[63:1], swap ? new_set : data[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= is_packet && !(to_correlator || |to_slice) && !arm;
    end
  end

endmodule
