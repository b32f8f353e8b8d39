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
  // Bus history
  // ---------------------------------------------------------------------------

  // Lanes of the three cycles before the write cycle, for the in-flight
  // grandparent match. The write-port op carries no seen state, because the
  // top matches only its parent tags on the way.
  localparam int HISTORY = 3;

  logic [HISTORY-1:0][SLICES-1:0]            history_valid;
  logic [HISTORY-1:0][SLICES-1:0][TAG_W-1:0] history_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], bc_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_tag <= {history_tag[HISTORY-2:0], bc_in_tag};
  end

  // ---------------------------------------------------------------------------
  // Write-port grandparent match
  // ---------------------------------------------------------------------------

  // Sightings are split into the cycles of the presentation and before
  // (history 2 and 1), the cycle after it (history 0) and the write cycle, so
  // that the entry starts in the right cycle of its speculative window.
  function automatic logic lanes_match(logic [SLICES-1:0] lane_valid,
                                       logic [SLICES-1:0][TAG_W-1:0] lane_tag,
                                       logic [TAG_W-1:0] tag);
    logic hit;
    hit = 1'b0;
    for (int lane = 0; lane < SLICES; lane++) begin
      hit = hit | (lane_valid[lane] & (lane_tag[lane] == tag));
    end
    return hit;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_grand_port
    for (genvar n = 0; n < 2; n++) begin : g_grand_source
      logic a_early;
      logic b_early;
      logic a_before;
      logic b_before;
      logic a_now;
      logic b_now;

      assign a_early  = lanes_match(history_valid[2], history_tag[2], wr_grand_a[port][n])
                      | lanes_match(history_valid[1], history_tag[1], wr_grand_a[port][n]);
      assign b_early  = lanes_match(history_valid[2], history_tag[2], wr_grand_b[port][n])
                      | lanes_match(history_valid[1], history_tag[1], wr_grand_b[port][n]);
      assign a_before = a_early | lanes_match(history_valid[0], history_tag[0], wr_grand_a[port][n]);
      assign b_before = b_early | lanes_match(history_valid[0], history_tag[0], wr_grand_b[port][n]);
      assign a_now    = a_before | lanes_match(bc_in_valid, bc_in_tag, wr_grand_a[port][n]);
      assign b_now    = b_before | lanes_match(bc_in_valid, bc_in_tag, wr_grand_b[port][n]);

      assign write_seen_a[port][n]       = a_now;
      assign write_seen_b[port][n]       = b_now;
      assign write_early_first[port][n]  = a_now & b_now & ~(a_before & b_before);
      assign write_early_second[port][n] = a_before & b_before & ~(a_early & b_early);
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
