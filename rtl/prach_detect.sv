// Detection engine of the correlator: root product, IDFT, power delay profile and window test for one job.
module prach_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  root_w,
  input  logic [7:0]  ncs,
  input  logic [15:0] threshold,
  output logic        busy,
  output logic        loading,
  input  logic        abort,
  output logic        done,
  output logic        acc_read,
  output logic [7:0]  acc_tone,
  input  logic        acc_valid,
  input  logic [15:0] acc_re,
  input  logic [15:0] acc_im,
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [5:0]  hit_preamble,
  output logic [7:0]  hit_advance,
  output logic [31:0] hit_power
);

  localparam logic [7:0]  LAST_TONE = 8'd138;
  localparam logic [10:0] LAST_STEP = 11'd1151;  // eight butterfly stages and the noise reads

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SWEEP,
    LEVEL,
    WINDOWS
  } state_t;

  state_t      state;
  logic        accept;
  logic        answer;
  logic [7:0]  answers;
  logic [10:0] step;
  logic        level_ready;
  logic        finished;

  assign accept = start && state == IDLE;
  assign answer = state == LOAD && acc_valid;

  // JOB CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      loading <= 1'b0;
      done <= 1'b0;
      answers <= '0;
      step <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LOAD;
            busy <= 1'b1;
            loading <= 1'b1;
            answers <= '0;
          end
        end
        LOAD: begin
          if (abort) begin
            state <= IDLE;
            busy <= 1'b0;
            loading <= 1'b0;
          end else if (answer) begin
            answers <= answers + 8'd1;
            if (answers == LAST_TONE) begin
              state <= SWEEP;
              loading <= 1'b0;
              step <= '0;
            end
          end
        end
        SWEEP: begin
          step <= step + 11'd1;
          if (step == LAST_STEP)
            state <= LEVEL;
        end
        LEVEL: begin
          if (level_ready)
            state <= WINDOWS;
        end
        WINDOWS: begin
          if (finished) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ACCUMULATION READS
  // Tones are asked for one a cycle from the cycle after start. The answers
  // come back in order, so the answer count names the tone of each one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_read <= 1'b0;
      acc_tone <= '0;
    end else if (accept) begin
      acc_read <= 1'b1;
      acc_tone <= '0;
    end else if (state != LOAD || abort) begin
      acc_read <= 1'b0;
    end else if (acc_read) begin
      if (acc_tone == LAST_TONE)
        acc_read <= 1'b0;
      else
        acc_tone <= acc_tone + 8'd1;
    end
  end

  // ROOT
  logic signed [15:0] conj_cos;
  logic signed [15:0] conj_sin;

  prach_root_gen u_root (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (accept),
    .root_w   (root_w),
    .advance  (answer),
    .conj_cos (conj_cos),
    .conj_sin (conj_sin)
  );

  // IDFT AND POWER DELAY PROFILE
  logic        bins_valid;
  logic [6:0]  bins_pair;
  logic        power_valid;
  logic        power_bins;
  logic [31:0] power_first;
  logic [31:0] power_second;
  logic [39:0] level;

  prach_idft u_idft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_valid   (state == SWEEP),
    .step         (step),
    .bins_valid   (bins_valid),
    .bins_pair    (bins_pair),
    .load_valid   (answer),
    .load_tone    (answers),
    .load_re      (acc_re),
    .load_im      (acc_im),
    .load_cos     (conj_cos),
    .load_sin     (conj_sin),
    .power_valid  (power_valid),
    .power_bins   (power_bins),
    .power_first  (power_first),
    .power_second (power_second)
  );

  prach_threshold u_threshold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (accept),
    .factor       (threshold),
    .noise_valid  (power_valid & ~power_bins),
    .power_first  (power_first),
    .power_second (power_second),
    .level        (level),
    .level_ready  (level_ready)
  );

  // WINDOWS AND HITS
  logic        push_first;
  logic [45:0] entry_first;
  logic        push_second;
  logic [45:0] entry_second;
  logic [45:0] hit_entry;
  logic        pop;

  prach_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .setup        (accept),
    .ncs          (ncs),
    .run          (state == LEVEL && level_ready),
    .bins_valid   (bins_valid),
    .bins_pair    (bins_pair),
    .power_valid  (power_valid & power_bins),
    .power_first  (power_first),
    .power_second (power_second),
    .level        (level),
    .push_first   (push_first),
    .entry_first  (entry_first),
    .push_second  (push_second),
    .entry_second (entry_second),
    .pop          (pop),
    .finished     (finished)
  );

  assign pop = hit_valid && hit_ready;

  prach_hit_fifo u_hits (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_first   (push_first),
    .entry_first  (entry_first),
    .push_second  (push_second),
    .entry_second (entry_second),
    .pop          (pop),
    .valid        (hit_valid),
    .entry        (hit_entry)
  );

  assign hit_preamble = hit_entry[45:40];
  assign hit_advance = hit_entry[39:32];
  assign hit_power = hit_entry[31:0];

endmodule
