// Partial-sum hop: upstream port register, local beam buffer and downstream port register.
module prach_slice_chain
  import prach_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slice_id,

  input  logic               local_valid,
  input  logic [15:0]        local_tag,
  input  logic [2:0]         local_beam,
  input  logic signed [28:0] local_re,
  input  logic signed [28:0] local_im,

  input  logic               psum_in_valid,
  input  logic [15:0]        psum_in_tag,
  input  logic [2:0]         psum_in_beam,
  input  logic [31:0]        psum_in_re,
  input  logic [31:0]        psum_in_im,

  output logic               psum_out_valid,
  output logic [15:0]        psum_out_tag,
  output logic [2:0]         psum_out_beam,
  output logic [31:0]        psum_out_re,
  output logic [31:0]        psum_out_im,

  output logic               status_chain
);

  // A local beam waits at most 2k + 1 = 7 cycles, and beams come K cycles
  // apart, so this many can wait at once: 1 at LANES = 2, 3 at LANES = 6.
  localparam int ENTRIES = 7 / K + 1;

  // STRAP
  // The strap is registered, so its port carries no timing.
  logic [1:0] position;
  logic       first_slice;

  always_ff @(posedge clk) begin
    position <= slice_id;
  end

  assign first_slice = position == 2'd0;

  // UPSTREAM PORT REGISTER
  logic        upstream_valid;
  logic [15:0] upstream_tag;
  logic [2:0]  upstream_beam;
  logic [31:0] upstream_re;
  logic [31:0] upstream_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
    end else begin
      upstream_valid <= psum_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    upstream_tag <= psum_in_tag;
    upstream_beam <= psum_in_beam;
    upstream_re <= psum_in_re;
    upstream_im <= psum_in_im;
  end

  // CYCLE STAMP
  // A local beam is pushed 2k cycles before its partner reaches the upstream
  // register of slice k, so it is due one cycle after that.
  logic [3:0] now;
  logic [3:0] push_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 4'd1;
    end
  end

  assign push_due = now + {1'b0, position, 1'b1};

  // LOCAL BEAM BUFFER
  // Entry 0 is the oldest, and the entries shift down when it leaves.
  logic [ENTRIES-1:0]              occupied;
  logic [ENTRIES-1:0][15:0]        entry_tag;
  logic [ENTRIES-1:0][2:0]         entry_beam;
  logic [ENTRIES-1:0][28:0]        entry_re;
  logic [ENTRIES-1:0][28:0]        entry_im;
  logic [ENTRIES-1:0][3:0]         entry_due;
  logic [ENTRIES-1:0]              entry_clk;
  logic [ENTRIES-1:0]              remaining;
  logic [ENTRIES-1:0]              target;
  logic [ENTRIES-1:0]              entry_load;
  logic                            push;
  logic                            match;
  logic                            expired;
  logic                            pop;

  assign push = local_valid & ~first_slice;
  assign match = upstream_valid & occupied[0] & (entry_tag[0] == upstream_tag) & (entry_beam[0] == upstream_beam);
  assign expired = occupied[0] & (entry_due[0] == now);
  assign pop = match | expired;
  assign remaining = pop ? (occupied >> 1) : occupied;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    if (entry == 0) begin : g_head
      assign target[entry] = push & ~remaining[entry];
    end else begin : g_tail
      assign target[entry] = push & ~remaining[entry] & remaining[entry-1];
    end

    if (entry == ENTRIES - 1) begin : g_last
      assign entry_load[entry] = target[entry];
    end else begin : g_shift
      assign entry_load[entry] = target[entry] | pop;
    end

    prach_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    if (entry == ENTRIES - 1) begin : g_last_data
      always_ff @(posedge entry_clk[entry]) begin
        entry_tag[entry] <= local_tag;
        entry_beam[entry] <= local_beam;
        entry_re[entry] <= local_re;
        entry_im[entry] <= local_im;
        entry_due[entry] <= push_due;
      end
    end else begin : g_shift_data
      always_ff @(posedge entry_clk[entry]) begin
        entry_tag[entry] <= target[entry] ? local_tag : entry_tag[entry+1];
        entry_beam[entry] <= target[entry] ? local_beam : entry_beam[entry+1];
        entry_re[entry] <= target[entry] ? local_re : entry_re[entry+1];
        entry_im[entry] <= target[entry] ? local_im : entry_im[entry+1];
        entry_due[entry] <= target[entry] ? push_due : entry_due[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | target;
    end
  end

  // DOWNSTREAM PORT REGISTER
  logic [31:0] head_re;
  logic [31:0] head_im;

  assign head_re = 32'(signed'(entry_re[0]));
  assign head_im = 32'(signed'(entry_im[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_out_valid <= 1'b0;
    end else begin
      psum_out_valid <= first_slice ? local_valid : upstream_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_slice) begin
      psum_out_tag <= local_tag;
      psum_out_beam <= local_beam;
      psum_out_re <= 32'(local_re);
      psum_out_im <= 32'(local_im);
    end else begin
      psum_out_tag <= upstream_tag;
      psum_out_beam <= upstream_beam;
      psum_out_re <= match ? upstream_re + head_re : upstream_re;
      psum_out_im <= match ? upstream_im + head_im : upstream_im;
    end
  end

  // CHAIN EVENTS
  // A stale head and an unmatched upstream beam can meet in one cycle, and
  // the second event is then reported one cycle later. Both kinds come at
  // least K cycles apart, so the deferred pulse never meets a new one.
  logic mismatch;
  logic dropped;
  logic deferred;

  assign mismatch = upstream_valid & ~match & ~first_slice;
  assign dropped = expired & ~match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_chain <= 1'b0;
      deferred <= 1'b0;
    end else begin
      status_chain <= mismatch | dropped | deferred;
      deferred <= mismatch & dropped;
    end
  end

endmodule
