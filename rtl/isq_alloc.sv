// =============================================================================
// isq_alloc.sv
// Entry allocation, write-port wakeup and credit return
// =============================================================================

module isq_alloc
  import isq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [1:0]                     wr_valid,
  input  logic [1:0][1:0][TAG_W-1:0]     wr_source,
  input  logic [1:0][1:0]                wr_source_ready,
  input  logic [1:0][1:0][TAG_W-1:0]     wr_grand_a,
  input  logic [1:0][1:0][TAG_W-1:0]     wr_grand_b,
  input  logic [SLICES-1:0]              bc_in_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]   bc_in_tag,

  input  logic [ENTRIES-1:0]             valid,
  input  logic                           confirm,

  output logic [1:0][ENTRIES-1:0]        write_enable,
  output logic [1:0][1:0]                write_ready,
  output logic [1:0][1:0]                write_seen_a,
  output logic [1:0][1:0]                write_seen_b,
  output logic [1:0][1:0]                write_early_second,
  output logic [1:0][1:0]                late_seen_a,
  output logic [1:0][1:0]                late_seen_b,
  output logic                           credit,
  output logic                           empty
);

  // ---------------------------------------------------------------------------
  // Free-entry pickers
  // ---------------------------------------------------------------------------

  // Port 0 takes the lowest free entry and port 1 the highest, so the two
  // differ whenever two entries are free.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;
  logic               free_below;
  logic               free_above;

  assign free = ~valid;

  always_comb begin
    free_below = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lowest_free[entry] = free[entry] & ~free_below;
      free_below         = free_below | free[entry];
    end
  end

  always_comb begin
    free_above = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      highest_free[entry] = free[entry] & ~free_above;
      free_above          = free_above | free[entry];
    end
  end

  assign write_enable[0] = {ENTRIES{wr_valid[0]}} & lowest_free;
  assign write_enable[1] = {ENTRIES{wr_valid[1]}} & highest_free;

  // ---------------------------------------------------------------------------
  // Write-port wakeup
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar n = 0; n < 2; n++) begin : g_source
      logic [SLICES-1:0] hit;

      for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
        assign hit[lane] = bc_in_valid[lane] & (wr_source[port][n] == bc_in_tag[lane]);
      end

      assign write_ready[port][n] = wr_source_ready[port][n] | (|hit);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes of the previous cycle
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]            previous_valid;
  logic [SLICES-1:0][TAG_W-1:0] previous_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= '0;
    end else begin
      previous_valid <= bc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_tag <= bc_in_tag;
  end

  // ---------------------------------------------------------------------------
  // Write-port grandparent match
  // ---------------------------------------------------------------------------

  // The dispatch register has matched the lanes of the presentation cycle and
  // the one before it. The lanes of the next cycle are matched here in the
  // write cycle, and those of the write cycle itself in the cycle after it,
  // against registered lanes and tags: a match against the live bus would
  // fan out to every entry behind the slice's latest input.
  logic [1:0][1:0][TAG_W-1:0] written_grand_a;
  logic [1:0][1:0][TAG_W-1:0] written_grand_b;

  always_ff @(posedge clk) begin
    written_grand_a <= wr_grand_a;
    written_grand_b <= wr_grand_b;
  end

  for (genvar port = 0; port < 2; port++) begin : g_grand_port
    for (genvar n = 0; n < 2; n++) begin : g_grand_source
      logic [SLICES-1:0] a_before;
      logic [SLICES-1:0] b_before;
      logic [SLICES-1:0] a_late;
      logic [SLICES-1:0] b_late;

      for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
        assign a_before[lane] = previous_valid[lane] & (wr_grand_a[port][n] == previous_tag[lane]);
        assign b_before[lane] = previous_valid[lane] & (wr_grand_b[port][n] == previous_tag[lane]);
        assign a_late[lane]   = previous_valid[lane] & (written_grand_a[port][n] == previous_tag[lane]);
        assign b_late[lane]   = previous_valid[lane] & (written_grand_b[port][n] == previous_tag[lane]);
      end

      assign write_seen_a[port][n]       = |a_before;
      assign write_seen_b[port][n]       = |b_before;
      assign write_early_second[port][n] = (|a_before) & (|b_before);
      assign late_seen_a[port][n]        = |a_late;
      assign late_seen_b[port][n]        = |b_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits owed
  // ---------------------------------------------------------------------------

  localparam int OWED_W = $clog2(ENTRIES + 1);

  logic [OWED_W-1:0] owed;

  assign credit = rst_n & (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_W'(ENTRIES);
    end else begin
      owed <= owed + OWED_W'(confirm) - OWED_W'(credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign empty = ~|valid;

endmodule
