// Correlator parameter sets with their occasion and detection copies.
module prach_corr_params
  import prach_pkg::*;
  import prach_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMANDS
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_addr,
  input  logic [15:0] cmd_data,
  output logic        refused,

  // COPIES
  input  logic        occasion_load,
  input  logic        detection_load,
  input  logic [1:0]  job_occasion,
  output logic        active_valid,
  output logic [3:0]  active_shift,
  output logic [3:0]  repetition_last,
  output logic [1:0]  occasion_last,
  output logic [3:0]  shift,
  output logic [7:0]  root_w,
  output logic [7:0]  ncs,
  output logic [15:0] threshold
);

  localparam logic [9:0] OCCASION_RESET = {4'd11, 2'd3, 4'd0};

  // DECODE
  logic       swap;
  logic       is_root;
  logic       is_cyclic;
  logic       is_threshold;
  logic       is_occasion;
  logic       known;
  logic       bad_root;
  logic       bad_ncs;
  logic       names_active;
  logic       take;
  logic       active_set;
  logic [3:0] group;
  logic [1:0] fdm;
  logic       set_index;

  assign group = cmd_addr[5:2];
  assign fdm = cmd_addr[1:0];
  assign set_index = cmd_addr[6];
  assign swap = cmd_valid && cmd_addr == CFG_SWAP;
  assign is_root = !cmd_addr[7] && group == 4'd0;
  assign is_cyclic = !cmd_addr[7] && group == 4'd1;
  assign is_threshold = !cmd_addr[7] && group == 4'd2;
  assign is_occasion = !cmd_addr[7] && group == 4'd3 && fdm == 2'd0;
  assign known = is_root || is_cyclic || is_threshold || is_occasion;
  assign bad_root = is_root && (cmd_data[7:0] == 8'd0 || cmd_data[7:0] > 8'(TONES - 1));
  assign bad_ncs = is_cyclic && cmd_data[7:0] > 8'(TONES);
  assign names_active = active_valid && set_index == active_set;
  assign take = cmd_valid && known && !names_active && !bad_root && !bad_ncs;

  // Addresses the unit does not have are refused and counted by the top's
  // decoder, so they never arrive here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= cmd_valid && known && (names_active || bad_root || bad_ncs);
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_set <= 1'b0;
    end else if (swap) begin
      active_valid <= 1'b1;
      active_set <= cmd_data[0];
    end
  end

  // REGISTER SETS
  logic [1:0][3:0][7:0]  set_root;
  logic [1:0][3:0][7:0]  set_ncs;
  logic [1:0][3:0][15:0] set_threshold;
  logic [1:0][9:0]       set_occasion;     // N - 1, F - 1, shift

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar f = 0; f < OCCASIONS; f++) begin : g_fdm
      logic [7:0]  root_q;
      logic [7:0]  ncs_q;
      logic [15:0] threshold_q;

      prach_corr_register #(
        .WIDTH (8)
      ) u_root (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (take && is_root && set_index == 1'(set) && fdm == 2'(f)),
        .d       (inverse139(cmd_data[7:0])),
        .q       (root_q)
      );

      prach_corr_register #(
        .WIDTH (8)
      ) u_ncs (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (take && is_cyclic && set_index == 1'(set) && fdm == 2'(f)),
        .d       (cmd_data[7:0]),
        .q       (ncs_q)
      );

      prach_corr_register #(
        .WIDTH (16)
      ) u_threshold (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (take && is_threshold && set_index == 1'(set) && fdm == 2'(f)),
        .d       (cmd_data),
        .q       (threshold_q)
      );

      assign set_root[set][f] = root_q;
      assign set_ncs[set][f] = ncs_q;
      assign set_threshold[set][f] = threshold_q;
    end

    logic [9:0] occasion_q;

    prach_corr_register #(
      .WIDTH (10),
      .RESET (OCCASION_RESET)
    ) u_occasion (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (take && is_occasion && set_index == 1'(set)),
      .d       ({cmd_data[3:0], cmd_data[5:4], cmd_data[11:8]}),
      .q       (occasion_q)
    );

    assign set_occasion[set] = occasion_q;
  end

  logic [9:0] active_occasion;

  assign active_occasion = set_occasion[active_set];
  assign active_shift = active_occasion[3:0];

  // OCCASION COPY
  logic [3:0][7:0]  occasion_root;
  logic [3:0][7:0]  occasion_ncs;
  logic [3:0][15:0] occasion_threshold;

  prach_corr_register #(
    .WIDTH (138),
    .RESET ({128'd0, OCCASION_RESET})
  ) u_occasion_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (occasion_load),
    .d       ({set_root[active_set], set_ncs[active_set], set_threshold[active_set], set_occasion[active_set]}),
    .q       ({occasion_root, occasion_ncs, occasion_threshold, repetition_last, occasion_last, shift})
  );

  // DETECTION COPY
  logic [3:0][7:0]  detection_root;
  logic [3:0][7:0]  detection_ncs;
  logic [3:0][15:0] detection_threshold;

  prach_corr_register #(
    .WIDTH (128)
  ) u_detection_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (detection_load),
    .d       ({occasion_root, occasion_ncs, occasion_threshold}),
    .q       ({detection_root, detection_ncs, detection_threshold})
  );

  assign root_w = detection_root[job_occasion];
  assign ncs = detection_ncs[job_occasion];
  assign threshold = detection_threshold[job_occasion];

endmodule
