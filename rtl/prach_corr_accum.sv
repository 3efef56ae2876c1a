// Accumulation of scaled beams in the six slot macros, and the detection read port.
module prach_corr_accum
  import prach_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // BEAMS
  input  logic               beam_accept,
  input  logic               beam_open,       // opening beam of an occasion
  input  logic [1:0]         beam_occasion,
  input  logic [7:0]         beam_tone,
  input  logic [2:0]         beam_index,
  input  logic signed [31:0] beam_re,
  input  logic signed [31:0] beam_im,
  input  logic [3:0]         beam_shift,

  // DETECTION READS
  input  logic               acc_read,
  input  logic [7:0]         acc_tone,
  input  logic [1:0]         job_occasion,
  input  logic [2:0]         job_beam,
  input  logic               abort,
  output logic               acc_valid,
  output logic [15:0]        acc_re,
  output logic [15:0]        acc_im,

  // STATUS
  output logic               drained,
  output logic [3:0]         incomplete,

  // MACROS
  output logic [5:0]         ram_ce,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [127:0]       ram_wdata,
  input  logic [5:0][127:0]  ram_rdata
);

  typedef struct packed {
    logic       fresh;                    // slot half unwritten: start from zero
    logic       bypass;                   // same word as the previous beam
    logic [1:0] lane;
    logic [2:0] macro;
    logic [7:0] addr;
  } beam_t;

  function automatic logic [9:0] slot_of(input logic [1:0] occasion, input logic [7:0] tone);
    return 10'(occasion) * 10'(TONES) + 10'(tone);
  endfunction

  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b};
    if (sum[16] == sum[15]) begin
      return sum[15:0];
    end
    return sum[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // SCALING
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  prach_corr_scale u_scale_re (
    .clk    (clk),
    .sample (beam_re),
    .shift  (beam_shift),
    .scaled (scaled_re)
  );

  prach_corr_scale u_scale_im (
    .clk    (clk),
    .sample (beam_im),
    .shift  (beam_shift),
    .scaled (scaled_im)
  );

  // LOOKUP STAGE
  logic       lookup_valid;
  logic       lookup_open;
  logic [1:0] lookup_occasion;
  logic [9:0] lookup_slot;
  logic       lookup_half;
  logic [1:0] lookup_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_open <= 1'b0;
    end else begin
      lookup_valid <= beam_accept;
      lookup_open <= beam_open;
    end
  end

  always_ff @(posedge clk) begin
    lookup_occasion <= beam_occasion;
    lookup_slot <= slot_of(beam_occasion, beam_tone);
    lookup_half <= beam_index[2];
    lookup_lane <= beam_index[1:0];
  end

  // DETECTION REQUEST
  logic       request_valid;
  logic [9:0] request_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= acc_read;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= slot_of(job_occasion, acc_tone);
  end

  // WRITTEN MAPS
  // Beams and detection reads never overlap, so they share one lookup.
  logic written;

  prach_corr_map u_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (lookup_open),
    .set          (lookup_valid),
    .set_occasion (lookup_occasion),
    .set_slot     (lookup_slot),
    .set_half     (lookup_half),
    .look_slot    (lookup_valid ? lookup_slot : request_slot),
    .look_half    (lookup_valid ? lookup_half : job_beam[2]),
    .written      (written),
    .incomplete   (incomplete)
  );

  // CHECK STAGE
  // The lookup result is registered before it decides the macro request.
  logic       check_valid;
  logic       check_open;
  logic       check_request;
  logic [9:0] check_slot;
  logic       check_half;
  logic [1:0] check_lane;
  logic [9:0] check_request_slot;
  logic       check_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_open <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
      check_open <= lookup_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      check_request <= 1'b0;
    end else begin
      check_request <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= lookup_slot;
    check_half <= lookup_half;
    check_lane <= lookup_lane;
    check_request_slot <= request_slot;
    check_written <= written;
  end

  // WORD SOURCE
  logic [10:0] recent;                    // slot and half of the previous beam
  logic        fresh;
  logic        bypass;
  logic        beam_read;

  assign fresh = check_open || !check_written;
  assign bypass = !fresh && recent == {check_slot, check_half};
  assign beam_read = check_valid && !fresh && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (check_valid) begin
      recent <= {check_slot, check_half};
    end
  end

  // READ, RETURN AND MODIFY STAGES
  logic        read_valid;
  logic        return_valid;
  logic        modify_valid;
  beam_t       read_beam;
  beam_t       return_beam;
  beam_t       modify_beam;
  logic [31:0] read_value;
  logic [31:0] return_value;
  logic [31:0] modify_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      read_valid <= check_valid;
      return_valid <= read_valid;
      modify_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_beam <= '{fresh, bypass, check_lane, {check_slot[9:8], check_half}, check_slot[7:0]};
    return_beam <= read_beam;
    modify_beam <= return_beam;
    read_value <= {scaled_re, scaled_im};
    return_value <= read_value;
    modify_value <= return_value;
  end

  // MODIFY
  logic [127:0] read_data;
  logic [127:0] last_data;
  logic [2:0]   last_macro;
  logic [7:0]   last_addr;
  logic [127:0] old_word;
  logic [31:0]  old_lane;
  logic [127:0] new_word;

  logic [31:0]  sum_lane;

  assign old_word = modify_beam.fresh ? '0 : modify_beam.bypass ? last_data : read_data;
  assign old_lane = old_word[32*modify_beam.lane +: 32];
  assign sum_lane = {add_sat(old_lane[31:16], modify_value[31:16]), add_sat(old_lane[15:0], modify_value[15:0])};

  // Yosys read an indexed part select on the left of this assignment as a
  // different function from the simulator, so each lane has its own select.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign new_word[32*lane +: 32] = modify_beam.lane == 2'(lane) ? sum_lane : old_word[32*lane +: 32];
  end

  // The last word is both the bypass source and the one-entry write buffer.
  prach_corr_register #(
    .WIDTH (139),
    .CLEAR (1'b0)
  ) u_last (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (modify_valid),
    .d       ({modify_beam.macro, modify_beam.addr, new_word}),
    .q       ({last_macro, last_addr, last_data})
  );

  // MACRO PORT
  // A beam read takes the port first, and the write it displaces goes one
  // cycle later. The write data comes straight from the last word, which
  // holds while beams are at least three cycles apart.
  logic       write_pending;
  logic       write_issue;
  logic       job_issue;
  logic       issue;
  logic [2:0] issue_macro;
  logic [7:0] issue_addr;
  logic [5:0] ce;

  assign write_issue = write_pending && !beam_read;
  assign job_issue = check_request && check_written && !beam_read && !write_pending;
  assign issue = beam_read || write_issue || job_issue;

  always_comb begin
    if (beam_read) begin
      issue_macro = {check_slot[9:8], check_half};
      issue_addr = check_slot[7:0];
    end else if (write_issue) begin
      issue_macro = last_macro;
      issue_addr = last_addr;
    end else begin
      issue_macro = {check_request_slot[9:8], job_beam[2]};
      issue_addr = check_request_slot[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      ce <= '0;
    end else begin
      write_pending <= modify_valid || (write_pending && beam_read);
      ce <= issue ? 6'(1) << issue_macro : '0;
    end
  end

  prach_corr_register #(
    .WIDTH (9),
    .CLEAR (1'b0)
  ) u_port (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (issue),
    .d       ({write_issue, issue_addr}),
    .q       ({ram_we, ram_addr})
  );

  assign ram_ce = ce & {6{rst_n}};
  assign ram_wdata = last_data;

  // READ CAPTURE
  logic       read_issued;
  logic       read_landed;
  logic [2:0] issued_macro;
  logic [2:0] landed_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_issued <= beam_read || job_issue;
      read_landed <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_macro <= issue_macro;
    landed_macro <= issued_macro;
  end

  prach_corr_register #(
    .WIDTH (128),
    .CLEAR (1'b0)
  ) u_read_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_landed),
    .d       (ram_rdata[landed_macro]),
    .q       (read_data)
  );

  // DETECTION ANSWERS
  logic [2:0]  answer_valid;
  logic [2:0]  answer_written;
  logic [31:0] answer_lane;

  assign answer_lane = read_data[32*job_beam[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      answer_valid <= '0;
      acc_valid <= 1'b0;
    end else begin
      answer_valid <= {answer_valid[1:0], check_request};
      acc_valid <= answer_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    answer_written <= {answer_written[1:0], check_written};
    acc_re <= answer_written[2] ? answer_lane[31:16] : '0;
    acc_im <= answer_written[2] ? answer_lane[15:0] : '0;
  end

  assign drained = !(lookup_valid || check_valid || read_valid || return_valid || modify_valid || write_pending);

endmodule
