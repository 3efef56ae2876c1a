// Correlator partition of Mudskipper-PRACH: accumulation, detection sequencing and the detection engine.
module prach_correlator
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PARTIAL SUMS FROM SLICE 3
  input  logic        psum_in_valid,
  input  logic [15:0] psum_in_tag,
  input  logic [2:0]  psum_in_beam,
  input  logic [31:0] psum_in_re,
  input  logic [31:0] psum_in_im,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  // DETECTIONS
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,

  // STATUS
  output logic        status_refused,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // PORT REGISTERS
  logic        beam_valid;
  logic [15:0] beam_tag;
  logic [2:0]  beam_index;
  logic [31:0] beam_re;
  logic [31:0] beam_im;
  logic        cmd_valid;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      beam_valid <= psum_in_valid;
      cmd_valid <= cfg_valid;
    end
  end

  prach_corr_register #(
    .WIDTH (83),
    .CLEAR (1'b0)
  ) u_psum_in (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (psum_in_valid),
    .d       ({psum_in_tag, psum_in_beam, psum_in_re, psum_in_im}),
    .q       ({beam_tag, beam_index, beam_re, beam_im})
  );

  // Only the low 16 data bits carry a correlator field.
  prach_corr_register #(
    .WIDTH (24),
    .CLEAR (1'b0)
  ) u_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_valid),
    .d       ({cfg_addr, cfg_data[15:0]}),
    .q       ({cmd_addr, cmd_data})
  );

  // PARAMETERS
  logic        occasion_load;
  logic        detection_load;
  logic [1:0]  job_occasion;
  logic [2:0]  job_beam;
  logic        active_valid;
  logic [3:0]  active_shift;
  logic [3:0]  repetition_last;
  logic [1:0]  occasion_last;
  logic [3:0]  shift;
  logic [7:0]  root_w;
  logic [7:0]  ncs;
  logic [15:0] threshold;

  prach_corr_params u_params (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .refused         (status_refused),
    .occasion_load   (occasion_load),
    .detection_load  (detection_load),
    .job_occasion    (job_occasion),
    .active_valid    (active_valid),
    .active_shift    (active_shift),
    .repetition_last (repetition_last),
    .occasion_last   (occasion_last),
    .shift           (shift),
    .root_w          (root_w),
    .ncs             (ncs),
    .threshold       (threshold)
  );

  // OCCASIONS
  logic open_now;
  logic replace_now;
  logic close_now;
  logic beam_accept;

  prach_corr_occasion u_occasion (
    .clk             (clk),
    .rst_n           (rst_n),
    .beam_valid      (beam_valid),
    .beam_tag        (beam_tag),
    .beam_index      (beam_index),
    .active_valid    (active_valid),
    .repetition_last (repetition_last),
    .occasion_last   (occasion_last),
    .open_now        (open_now),
    .replace_now     (replace_now),
    .close_now       (close_now),
    .beam_accept     (beam_accept)
  );

  assign occasion_load = open_now;

  // ACCUMULATION
  // The opening beam is scaled before its occasion copy is loaded, so it
  // takes the shift from the active set.
  logic                acc_read;
  logic [7:0]          acc_tone;
  logic                acc_valid;
  logic [15:0]         acc_re;
  logic [15:0]         acc_im;
  logic                abort;
  logic                drained;
  logic [3:0]          incomplete;
  logic [5:0]          ram_ce;
  logic                ram_we;
  logic [7:0]          ram_addr;
  logic [127:0]        ram_wdata;
  logic [5:0][127:0]   ram_rdata;

  prach_corr_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beam_accept   (beam_accept),
    .beam_open     (open_now),
    .beam_occasion (beam_tag[13:12]),
    .beam_tone     (beam_tag[7:0]),
    .beam_index    (beam_index),
    .beam_re       (beam_re),
    .beam_im       (beam_im),
    .beam_shift    (open_now ? active_shift : shift),
    .acc_read      (acc_read),
    .acc_tone      (acc_tone),
    .job_occasion  (job_occasion),
    .job_beam      (job_beam),
    .abort         (abort),
    .acc_valid     (acc_valid),
    .acc_re        (acc_re),
    .acc_im        (acc_im),
    .drained       (drained),
    .incomplete    (incomplete),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata)
  );

  // Macro 2p holds beams 0 to 3 of slot pair p, and macro 2p + 1 beams 4 to 7.
  for (genvar m = 0; m < 6; m++) begin : g_accum_ram
    prach_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );
  end

  // DETECTION SCHEDULE
  logic        start;
  logic        loading;
  logic        done;
  logic        hit_valid;
  logic        hit_ready;
  logic [5:0]  hit_preamble;
  logic [7:0]  hit_advance;
  logic [31:0] hit_power;

  prach_corr_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open_now       (open_now),
    .replace_now    (replace_now),
    .close_now      (close_now),
    .occasion_last  (occasion_last),
    .incomplete     (incomplete),
    .drained        (drained),
    .detection_load (detection_load),
    .start          (start),
    .abort          (abort),
    .job_occasion   (job_occasion),
    .job_beam       (job_beam),
    .loading        (loading),
    .done           (done),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_preamble   (hit_preamble),
    .hit_advance    (hit_advance),
    .hit_power      (hit_power),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data)
  );

  // DETECTION ENGINE
  prach_detect u_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .root_w       (root_w),
    .ncs          (ncs),
    .threshold    (threshold),
    .busy         (),
    .loading      (loading),
    .abort        (abort),
    .done         (done),
    .acc_read     (acc_read),
    .acc_tone     (acc_tone),
    .acc_valid    (acc_valid),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_preamble (hit_preamble),
    .hit_advance  (hit_advance),
    .hit_power    (hit_power)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
