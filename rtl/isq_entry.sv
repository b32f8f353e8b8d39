// =============================================================================
// isq_entry.sv
// One scheduler entry with its wakeup comparators
// =============================================================================

module isq_entry
  import isq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cfg_early_en,

  input  logic [1:0]                     write_enable,
  input  logic [1:0][WR_OP_W-1:0]        write_op,
  input  logic [1:0][1:0]                write_seen_a,
  input  logic [1:0][1:0]                write_seen_b,
  input  logic [1:0][1:0]                write_early_second,
  input  logic [1:0][1:0]                late_seen_a,
  input  logic [1:0][1:0]                late_seen_b,

  input  logic [SLICES-1:0]              bc_in_valid,
  input  logic [SLICES-1:0]              bc_in_confirm,
  input  logic [SLICES-1:0][TAG_W-1:0]   bc_in_tag,

  input  logic                           select_grant,
  output logic                           valid,
  output logic                           request,
  output logic                           confirm_ok,

  output logic [CTL_W-1:0]               ctl,
  output logic [TAG_W-1:0]               dest,
  output logic                           dest_vld,
  output logic [1:0][TAG_W-1:0]          source,
  output logic [1:0]                     lat
);

  // ---------------------------------------------------------------------------
  // Write port select
  // ---------------------------------------------------------------------------

  logic                  write;
  logic                  port;
  logic [WR_OP_W-1:0]    op;

  assign write = |write_enable;
  assign port  = write_enable[1];
  assign op    = write_op[port];

  // ---------------------------------------------------------------------------
  // Payload
  // ---------------------------------------------------------------------------

  logic                  payload_clk;
  logic [1:0][TAG_W-1:0] grand_a;
  logic [1:0][TAG_W-1:0] grand_b;
  logic                  written_port;

  isq_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    ctl          <= op[OP_CTL_LSB +: CTL_W];
    dest         <= op[OP_DEST_LSB +: TAG_W];
    dest_vld     <= op[WR_DEST_VLD_BIT];
    source[0]    <= op[OP_SRC0_LSB +: TAG_W];
    source[1]    <= op[OP_SRC1_LSB +: TAG_W];
    grand_a[0]   <= op[OP_GP0A_LSB +: TAG_W];
    grand_b[0]   <= op[OP_GP0B_LSB +: TAG_W];
    grand_a[1]   <= op[OP_GP1A_LSB +: TAG_W];
    grand_b[1]   <= op[OP_GP1B_LSB +: TAG_W];
    lat          <= op[WR_LAT_LSB +: 2];
    written_port <= port;
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------

  logic [1:0] parent_match;
  logic [1:0] confirm_match;
  logic [1:0] grand_a_match;
  logic [1:0] grand_b_match;

  always_comb begin
    parent_match  = '0;
    confirm_match = '0;
    grand_a_match = '0;
    grand_b_match = '0;
    for (int n = 0; n < 2; n++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        parent_match[n]  = parent_match[n]  | (bc_in_valid[lane]   & (source[n]  == bc_in_tag[lane]));
        confirm_match[n] = confirm_match[n] | (bc_in_confirm[lane] & (source[n]  == bc_in_tag[lane]));
        grand_a_match[n] = grand_a_match[n] | (bc_in_valid[lane]   & (grand_a[n] == bc_in_tag[lane]));
        grand_b_match[n] = grand_b_match[n] | (bc_in_valid[lane]   & (grand_b[n] == bc_in_tag[lane]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source state
  // ---------------------------------------------------------------------------

  logic [1:0] ready;
  logic [1:0] seen_a;
  logic [1:0] seen_b;
  logic [1:0] early_first;
  logic [1:0] early_second;
  logic [1:0] early;
  logic [1:0] both_seen;
  logic [1:0] source_ok;
  logic       confirm_ok_next;
  logic       confirmed;
  logic       fresh;
  logic [1:0] seen_a_now;
  logic [1:0] seen_b_now;
  logic [1:0] early_late;

  // Sightings in the write cycle arrive in the first valid cycle, and open
  // the window there when they complete the pair
  assign seen_a_now = seen_a | ({2{fresh}} & late_seen_a[written_port]);
  assign seen_b_now = seen_b | ({2{fresh}} & late_seen_b[written_port]);
  assign early_late = {2{fresh}} & seen_a_now & seen_b_now & ~(seen_a & seen_b);

  // Early window opens in the cycle after the later grandparent is seen
  assign both_seen = (seen_a_now | grand_a_match) & (seen_b_now | grand_b_match);

  assign early           = {2{cfg_early_en}} & ~ready & (early_first | early_late | early_second);
  assign source_ok       = ready | early;
  assign confirm_ok_next = &(~early | confirm_match);

  // ---------------------------------------------------------------------------
  // Request and confirm
  // ---------------------------------------------------------------------------

  // A select squashed in this cycle may request again, a confirmed one may not
  assign confirmed = select_grant & confirm_ok;
  assign request   = valid & (&source_ok) & ~confirmed;

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= 1'b0;
      ready        <= '0;
      seen_a       <= '0;
      seen_b       <= '0;
      early_first  <= '0;
      early_second <= '0;
      confirm_ok   <= 1'b0;
      fresh        <= 1'b0;
    end else if (write) begin
      valid        <= 1'b1;
      ready        <= op[WR_SRC_RDY_LSB +: 2];
      seen_a       <= write_seen_a[port];
      seen_b       <= write_seen_b[port];
      early_first  <= '0;
      early_second <= write_early_second[port];
      confirm_ok   <= 1'b0;
      fresh        <= 1'b1;
    end else begin
      valid        <= valid & ~confirmed;
      ready        <= ready | parent_match;
      seen_a       <= seen_a_now | grand_a_match;
      seen_b       <= seen_b_now | grand_b_match;
      early_first  <= both_seen & ~(seen_a_now & seen_b_now);
      early_second <= early_first | early_late;
      confirm_ok   <= confirm_ok_next;
      fresh        <= 1'b0;
    end
  end

endmodule
