// Weight sets in the two register files, and the staging of each beam's weights.
module prach_slice_weights
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,

  input  logic         tone_valid,
  input  logic [15:0]  tone_info,

  input  logic         accept,
  input  logic         running,
  input  logic [2:0]   beam,
  input  logic         beam_step,

  output logic         ready,           // beam 0 of the set for the next tone is staged
  output logic         primed,          // staged once since the first swap
  output logic [255:0] current,         // weights of the beam in the lanes
  output logic         status_refused
);

  // COMMANDS
  logic       weight_address;
  logic       swap_address;
  logic       arm_address;
  logic       weight_command;
  logic       swap_command;
  logic       arm_command;
  logic       write_set;
  logic       set_in_use;
  logic       write_enable;
  logic       active_valid;
  logic       active_set;

  assign weight_address = ~cfg_addr[7] & ~cfg_addr[5];
  assign swap_address = cfg_addr == CFG_SWAP;
  assign arm_address = cfg_addr == CFG_ARM;
  assign weight_command = cfg_valid & rst_n & weight_address;
  assign swap_command = cfg_valid & rst_n & swap_address;
  assign arm_command = cfg_valid & rst_n & arm_address;
  assign write_set = cfg_addr[6];

  // A write is refused for the active set, and for the old set during the C
  // cycles after a swap, while the closing tone still reads it. Commands and
  // swaps reach the slice at one latency, so the count runs in beat time.
  localparam int PROTECT_BITS = $clog2(C);

  logic [PROTECT_BITS-1:0] protect_count;
  logic                    protect_old;

  assign protect_old = protect_count != '0;
  assign set_in_use = active_valid & ((write_set == active_set) | protect_old);
  assign write_enable = weight_command & ~set_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_count <= '0;
    end else if (swap_command & active_valid) begin
      protect_count <= PROTECT_BITS'(C - 1);
    end else if (protect_old) begin
      protect_count <= protect_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
    end else begin
      status_refused <= cfg_valid & ~(weight_address | swap_address | arm_address) | weight_command & set_in_use;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_set <= 1'b0;
    end else if (swap_command) begin
      active_valid <= 1'b1;
      active_set <= cfg_data[0];
    end
  end

  // CLOSING BEAT
  // The swap command comes three cycles after the closing beat on group 0,
  // and the next tone can come one cycle after it. The top therefore tells
  // the slice the closing tag when a swap is armed, and the slice spots the
  // closing beat on its own bus. Until the command arrives, the next tone
  // takes the other set. Four cycles cover a bus one cycle ahead of group 0,
  // and only the swap command ends the watch, since another bus may differ.
  logic       armed;
  logic [3:0] close_repetition;
  logic [1:0] close_occasion;
  logic       closing_beat;
  logic [3:0] closing_age;
  logic       predicted;
  logic       tone_set;               // set of the next tone's weights

  assign closing_beat = armed
                      & tone_valid
                      & tone_info[15:14] == 2'(KIND_TONE)
                      & tone_info[13:12] == close_occasion
                      & tone_info[11:8] == close_repetition
                      & tone_info[7:0] == 8'd138;
  assign predicted = |closing_age;
  assign tone_set = active_set ^ predicted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      closing_age <= '0;
    end else begin
      if (arm_command) begin
        armed <= 1'b1;
      end else if (swap_command) begin
        armed <= 1'b0;
      end
      if (swap_command) begin
        closing_age <= '0;
      end else begin
        closing_age <= {closing_age[2:0], closing_beat};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_command) begin
      close_repetition <= cfg_data[3:0];
      close_occasion <= cfg_data[5:4];
    end
  end

  // READ SCHEDULE
  // Beam b + 1 is read in the last cycle of beam b - 1 and the first cycle of
  // beam b. The read for beam 1 goes out with the accepted beat, and beam 0
  // of the next tone is read from the set of the next tone at that time.
  logic       refetch;
  logic       fetch_first;
  logic       fetch_second;
  logic       fetch_third;
  logic       read_set;
  logic [2:0] read_beam;
  logic [2:0] first_beam;
  logic       first_set;
  logic       staged_valid;           // the staging registers hold beam 0
  logic       staged_set;
  logic       staged_match;
  logic       spare_valid;
  logic       spare_set;
  logic       spare_match;
  logic       use_spare;
  logic       staging_free;
  logic       write_landing;
  logic [1:0] write_half;
  logic [5:0] write_address;
  logic [63:0] write_data;

  logic       held;                   // a staged copy of the next tone's set

  assign staged_match = staged_valid & (staged_set == tone_set);
  assign spare_match = spare_valid & (spare_set == tone_set);
  assign held = staged_match | spare_match;
  assign use_spare = ~staged_match;
  assign write_landing = |write_half;

  // A beat in the second cycle of a read would need the port twice, so the
  // slice is not ready then. The beam 0 read in beam 6 never meets a beat.
  assign ready = active_valid & held & ~fetch_second;

  // Beam 0 is read again when neither copy is of the next tone's set, once
  // the running tone no longer needs the staging registers.
  assign staging_free = ~running | (beam == 3'd7);
  assign refetch = active_valid & ~held & staging_free & ~beam_step
                 & ~fetch_second & ~fetch_third & ~write_landing & rst_n;
  assign fetch_first = accept | beam_step & rst_n | refetch;
  assign first_beam = refetch ? 3'd0 : beam + 3'd2;
  assign first_set = accept ? tone_set : (first_beam != 3'd0) ? read_set : tone_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_second <= 1'b0;
      fetch_third <= 1'b0;
      read_set <= 1'b0;
      read_beam <= 3'd0;
    end else begin
      fetch_second <= fetch_first;
      fetch_third <= fetch_second;
      if (fetch_first) begin
        read_set <= first_set;
        read_beam <= first_beam;
      end
    end
  end

  // A write to beam 0 of a set makes a copy of it stale when it lands, and so
  // it does to a read of it in flight. The landing is judged from the write
  // port's registers, so no path runs from the configuration port into the
  // staging control.
  logic beam0_landing;
  logic landing_set;
  logic read_spoiled;

  assign beam0_landing = write_landing & (write_address[3:1] == 3'd0);
  assign landing_set = write_address[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_spoiled <= 1'b0;
    end else if (fetch_first) begin
      read_spoiled <= beam0_landing & (landing_set == first_set);
    end else if (beam0_landing & (landing_set == read_set)) begin
      read_spoiled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_set <= 1'b0;
    end else if (beam0_landing & (landing_set == staged_set) | fetch_second) begin
      staged_valid <= 1'b0;
    end else if (fetch_third & (read_beam == 3'd0) & ~read_spoiled & ~(beam0_landing & (landing_set == read_set))) begin
      staged_valid <= 1'b1;
      staged_set <= read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (ready) begin
      primed <= 1'b1;
    end
  end

  // SPARE BEAM 0
  // The spare holds beam 0 of the shadow set, read in cycles that the
  // schedule leaves free, so that a tone just after a swap finds its weights.
  // It is not read again while it is the only staged copy for the next tone.
  logic spare_target;
  logic spare_half;                   // half read next
  logic spare_low_done;
  logic spare_read;
  logic spare_capture_low;
  logic spare_capture_high;
  logic spare_wanted;
  logic spare_stale;
  logic spare_restart;

  assign spare_target = ~active_set;
  assign spare_stale = ~spare_valid | (spare_set != spare_target);
  assign spare_wanted = active_valid & spare_stale & ~(spare_match & ~staged_match);
  assign spare_read = spare_wanted & ~spare_capture_high & ~fetch_first & ~fetch_second & ~write_landing & rst_n;
  assign spare_restart = beam0_landing & (landing_set == spare_target) | swap_command;

  // A read that starts over clears the copy, and a write to the target set or
  // a swap between the two halves starts it over. The restart comes from the
  // configuration port, so it stops the captures rather than the read, and
  // no path runs from the port into a macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_set <= 1'b0;
      spare_half <= 1'b0;
      spare_low_done <= 1'b0;
      spare_capture_low <= 1'b0;
      spare_capture_high <= 1'b0;
    end else begin
      spare_capture_low <= spare_read & ~spare_half & ~spare_restart;
      spare_capture_high <= spare_read & spare_half & ~spare_restart;
      if (beam0_landing & ((landing_set == spare_set) | (landing_set == spare_target))) begin
        spare_valid <= 1'b0;
      end else if (spare_read & ~spare_half) begin
        spare_valid <= 1'b0;
      end else if (spare_capture_high & spare_low_done & ~spare_restart) begin
        spare_valid <= 1'b1;
        spare_set <= spare_target;
      end
      if (spare_restart) begin
        spare_half <= 1'b0;
        spare_low_done <= 1'b0;
      end else begin
        if (spare_read) begin
          spare_half <= ~spare_half;
        end
        if (spare_capture_low) begin
          spare_low_done <= 1'b1;
        end else if (spare_capture_high) begin
          spare_low_done <= 1'b0;
        end
      end
    end
  end

  // MACROS
  // Word (set, beam, quad) lies in macro quad[0] at {set, beam, quad[1]}, so
  // one read of both macros gives eight antennas.
  logic       read_enable;
  logic [5:0] read_address;
  logic [1:0][63:0] read_word;

  assign read_enable = fetch_first | fetch_second | spare_read;

  always_comb begin
    if (fetch_second) begin
      read_address = {1'b0, read_set, read_beam, 1'b1};
    end else if (fetch_first) begin
      read_address = {1'b0, first_set, first_beam, 1'b0};
    end else begin
      read_address = {1'b0, spare_target, 3'd0, spare_half};
    end
  end

  // WRITE PORT REGISTERS
  // The configuration port reaches the macros' write pins through a register,
  // so no path runs from a partition port into a macro. The write lands one
  // cycle after its command. A staged copy of the written beam 0 is dropped
  // when it lands, and no read goes out in the landing cycle.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 2'b00;
    end else begin
      write_half <= {write_enable & cfg_addr[0], write_enable & ~cfg_addr[0]};
    end
  end

  // The registers take every weight command, refused or not, so that their
  // load enable does not wait for the refusal. A refused command writes no
  // macro, and one in the cycle after a taken write changes the registers at
  // the edge on which that write lands, which still sees the old values.
  always_ff @(posedge clk) begin
    if (weight_command) begin
      write_address <= {1'b0, cfg_addr[6], cfg_addr[4:2], cfg_addr[1]};
      write_data <= cfg_data;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_macro
    prach_rf_64x64 u_weights (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_word[half]),
      .wen   (write_half[half]),
      .waddr (write_address),
      .wdata (write_data)
    );
  end

  // STAGING REGISTERS
  logic         low_clk;
  logic         high_clk;
  logic         spare_low_clk;
  logic         spare_high_clk;
  logic         current_clk;
  logic [127:0] next_low;
  logic [127:0] next_high;
  logic [127:0] spare_low;
  logic [127:0] spare_high;

  prach_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (fetch_second),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  prach_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (fetch_third),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  prach_clock_gate u_spare_low_gate (
    .clk       (clk),
    .enable    (spare_capture_low),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_low_clk)
  );

  prach_clock_gate u_spare_high_gate (
    .clk       (clk),
    .enable    (spare_capture_high),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_high_clk)
  );

  prach_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (accept | beam_step),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge low_clk) begin
    next_low <= read_word;
  end

  always_ff @(posedge high_clk) begin
    next_high <= read_word;
  end

  always_ff @(posedge spare_low_clk) begin
    spare_low <= read_word;
  end

  always_ff @(posedge spare_high_clk) begin
    spare_high <= read_word;
  end

  always_ff @(posedge current_clk) begin
    if (accept & use_spare) begin
      current <= {spare_high, spare_low};
    end else begin
      current <= {next_high, next_low};
    end
  end

endmodule
