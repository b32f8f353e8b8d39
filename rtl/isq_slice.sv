// =============================================================================
// isq_slice.sv
// Scheduler slice tile
// =============================================================================

module isq_slice
  import isq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                wr_valid,
  input  logic [2*WR_OP_W-1:0]      wr_op,
  input  logic [SLICES-1:0]         bc_in_valid,
  input  logic [SLICES-1:0]         bc_in_cancel,
  input  logic [SLICES*TAG_W-1:0]   bc_in_tag,
  output logic                      bc_out_valid,
  output logic                      bc_out_cancel,
  output logic [TAG_W-1:0]          bc_out_tag,
  output logic                      iss_valid,
  output logic [ISS_OP_W-1:0]       iss_op,
  output logic                      credit,
  output logic                      empty,
  input  logic                      cfg_early_en,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // Chains are stitched at scan insertion, which connects scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------

  // test_mode bypasses the register so that rst_n resets the slice directly
  // during scan capture.
  logic rst_n_q;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : rst_n_q;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Broadcast bus
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][TAG_W-1:0] lane_tag;
  logic [SLICES-1:0]            lane_confirm;

  assign lane_tag     = bc_in_tag;
  assign lane_confirm = bc_in_valid & ~bc_in_cancel;

  // ---------------------------------------------------------------------------
  // Write ports
  // ---------------------------------------------------------------------------

  logic [1:0][WR_OP_W-1:0]   port_op;
  logic [1:0][1:0][TAG_W-1:0] port_source;
  logic [1:0][1:0]           port_source_ready;
  logic [1:0][1:0]           write_ready;
  logic [1:0][1:0][TAG_W-1:0] port_grand_a;
  logic [1:0][1:0][TAG_W-1:0] port_grand_b;
  logic [1:0][1:0]           write_seen_a;
  logic [1:0][1:0]           write_seen_b;
  logic [1:0][1:0]           write_early_second;
  logic [1:0][1:0]           late_seen_a;
  logic [1:0][1:0]           late_seen_b;
  logic [1:0][WR_OP_W-1:0]   write_op;
  logic [1:0][ENTRIES-1:0]   write_enable;

  assign port_op = wr_op;

  // The entries take src_rdy with the write-port wakeup folded in
  localparam logic [WR_OP_W-1:0] READY_FIELD = WR_OP_W'(2'b11) << WR_SRC_RDY_LSB;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_source[port][0]    = port_op[port][OP_SRC0_LSB +: TAG_W];
    assign port_source[port][1]    = port_op[port][OP_SRC1_LSB +: TAG_W];
    assign port_source_ready[port] = port_op[port][WR_SRC_RDY_LSB +: 2];
    assign port_grand_a[port][0]   = port_op[port][OP_GP0A_LSB +: TAG_W];
    assign port_grand_b[port][0]   = port_op[port][OP_GP0B_LSB +: TAG_W];
    assign port_grand_a[port][1]   = port_op[port][OP_GP1A_LSB +: TAG_W];
    assign port_grand_b[port][1]   = port_op[port][OP_GP1B_LSB +: TAG_W];
    assign write_op[port]          = (port_op[port] & ~READY_FIELD) | (WR_OP_W'(write_ready[port]) << WR_SRC_RDY_LSB);
  end

  // ---------------------------------------------------------------------------
  // Allocation and credits
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic               confirm;

  isq_alloc u_alloc (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .wr_valid           (wr_valid),
    .wr_source          (port_source),
    .wr_source_ready    (port_source_ready),
    .wr_grand_a         (port_grand_a),
    .wr_grand_b         (port_grand_b),
    .bc_in_valid        (bc_in_valid),
    .bc_in_tag          (lane_tag),
    .valid              (entry_valid),
    .confirm            (confirm),
    .write_enable       (write_enable),
    .write_ready        (write_ready),
    .write_seen_a       (write_seen_a),
    .write_seen_b       (write_seen_b),
    .write_early_second (write_early_second),
    .late_seen_a        (late_seen_a),
    .late_seen_b        (late_seen_b),
    .credit             (credit),
    .empty              (empty)
  );

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                 request;
  logic [ENTRIES-1:0]                 confirm_ok;
  logic [ENTRIES-1:0]                 select_grant;
  logic [ENTRIES-1:0][CTL_W-1:0]      entry_ctl;
  logic [ENTRIES-1:0][TAG_W-1:0]      entry_dest;
  logic [ENTRIES-1:0]                 entry_dest_vld;
  logic [ENTRIES-1:0][1:0][TAG_W-1:0] entry_source;
  logic [ENTRIES-1:0][1:0]            entry_lat;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    isq_entry u_entry (
      .clk                (clk),
      .rst_n              (slice_rst_n),
      .scan_en            (scan_en),
      .cfg_early_en       (cfg_early_en),
      .write_enable       ({write_enable[1][entry], write_enable[0][entry]}),
      .write_op           (write_op),
      .write_seen_a       (write_seen_a),
      .write_seen_b       (write_seen_b),
      .write_early_second (write_early_second),
      .late_seen_a        (late_seen_a),
      .late_seen_b        (late_seen_b),
      .bc_in_valid        (bc_in_valid),
      .bc_in_confirm      (lane_confirm),
      .bc_in_tag          (lane_tag),
      .select_grant       (select_grant[entry]),
      .valid              (entry_valid[entry]),
      .request            (request[entry]),
      .confirm_ok         (confirm_ok[entry]),
      .ctl                (entry_ctl[entry]),
      .dest               (entry_dest[entry]),
      .dest_vld           (entry_dest_vld[entry]),
      .source             (entry_source[entry]),
      .lat                (entry_lat[entry])
    );
  end

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] grant;

  isq_age u_age (
    .clk          (clk),
    .write_enable (write_enable),
    .request      (request),
    .grant        (grant)
  );

  // ---------------------------------------------------------------------------
  // Select and broadcast
  // ---------------------------------------------------------------------------

  isq_select u_select (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .grant          (grant),
    .confirm_ok     (confirm_ok),
    .entry_ctl      (entry_ctl),
    .entry_dest     (entry_dest),
    .entry_dest_vld (entry_dest_vld),
    .entry_source   (entry_source),
    .entry_lat      (entry_lat),
    .select_grant   (select_grant),
    .confirm        (confirm),
    .bc_out_valid   (bc_out_valid),
    .bc_out_cancel  (bc_out_cancel),
    .bc_out_tag     (bc_out_tag),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op)
  );

endmodule
