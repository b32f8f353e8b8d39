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
  output logic [1:0][1:0]                write_early_first,
  output logic [1:0][1:0]                write_early_second,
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

  // The dispatch register has already matched the lanes of the presentation
  // cycle and the one before it, and the steering register passes the op on
  // without a grandparent match. The lanes of the cycle before the write
  // cycle and of the write cycle itself are matched here, so that the entry
  // starts in the right cycle of its speculative window.
  for (genvar port = 0; port < 2; port++) begin : g_grand_port
    for (genvar n = 0; n < 2; n++) begin : g_grand_source
      logic [SLICES-1:0] a_previous;
      logic [SLICES-1:0] b_previous;
      logic [SLICES-1:0] a_live;
      logic [SLICES-1:0] b_live;
      logic              a_before;
      logic              b_before;
      logic              a_now;
      logic              b_now;

      for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
        assign a_previous[lane] = previous_valid[lane] & (wr_grand_a[port][n] == previous_tag[lane]);
        assign b_previous[lane] = previous_valid[lane] & (wr_grand_b[port][n] == previous_tag[lane]);
        assign a_live[lane]     = bc_in_valid[lane] & (wr_grand_a[port][n] == bc_in_tag[lane]);
        assign b_live[lane]     = bc_in_valid[lane] & (wr_grand_b[port][n] == bc_in_tag[lane]);
      end

      assign a_before = |a_previous;
      assign b_before = |b_previous;
      assign a_now    = a_before | (|a_live);
      assign b_now    = b_before | (|b_live);

      assign write_seen_a[port][n]       = a_now;
      assign write_seen_b[port][n]       = b_now;
      assign write_early_first[port][n]  = a_now & b_now & ~(a_before & b_before);
      assign write_early_second[port][n] = a_before & b_before;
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
