// =============================================================================
// isq_top.sv
// Scheduler top level with eight slices
// =============================================================================

module isq_top
  import isq_pkg::*;
(
  // Core clock and reset
  input  logic                            clk,
  input  logic                            rst_n,

  // Dispatch and credit return
  input  logic [LANES-1:0]                disp_valid,
  input  logic [LANES-1:0][OP_W-1:0]      disp_op,
  output logic [SLICES-1:0]               cred_return,

  // Wakeup to rename
  output logic [SLICES-1:0]               wake_valid,
  output logic [SLICES-1:0][TAG_W-1:0]    wake_tag,

  // Issue
  output logic [SLICES-1:0]               iss_valid,
  output logic [SLICES-1:0][ISS_OP_W-1:0] iss_op,

  // Fabric clock, reset and AHB-Lite
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            ahb_sel,
  input  logic [11:0]                     ahb_addr,
  input  logic [1:0]                      ahb_trans,
  input  logic                            ahb_write,
  input  logic [2:0]                      ahb_size,
  input  logic [31:0]                     ahb_wdata,
  input  logic                            ahb_ready,
  output logic                            ahb_readyout,
  output logic [31:0]                     ahb_rdata,
  output logic                            ahb_resp,

  // Test
  input  logic                            test_mode,
  input  logic                            scan_en,
  // Chains are stitched after scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;

  isq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Broadcast bus
  // ---------------------------------------------------------------------------

  // The bus is wired straight from every bc_out to every bc_in, with no logic
  // in the top, because it is the critical path.
  logic [SLICES-1:0]            bc_valid;
  logic [SLICES-1:0]            bc_cancel;
  logic [SLICES-1:0][TAG_W-1:0] bc_tag;

  // ---------------------------------------------------------------------------
  // Dispatch and steering
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]            bus_valid_d1;
  logic [SLICES-1:0][TAG_W-1:0] bus_tag_d1;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][OP_W-1:0]   lane_op;

  isq_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .disp_valid   (disp_valid),
    .disp_op      (disp_op),
    .bus_valid_d1 (bus_valid_d1),
    .bus_tag_d1   (bus_tag_d1),
    .lane_valid   (lane_valid),
    .lane_op      (lane_op)
  );

  localparam int PORT_W = OP_LAT_LSB - OP_PORT_LSB;

  logic [LANES-1:0][PORT_W-1:0]        disp_port;
  logic [SLICES-1:0][1:0]              wr_valid;
  logic [SLICES-1:0][1:0][WR_OP_W-1:0] wr_op;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    assign disp_port[lane] = disp_op[lane][OP_PORT_LSB +: PORT_W];
  end

  isq_steer #(
    .SLICE (0)
  ) u_steer_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[0]),
    .wr_op      (wr_op[0])
  );

  isq_steer #(
    .SLICE (1)
  ) u_steer_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[1]),
    .wr_op      (wr_op[1])
  );

  isq_steer #(
    .SLICE (2)
  ) u_steer_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[2]),
    .wr_op      (wr_op[2])
  );

  isq_steer #(
    .SLICE (3)
  ) u_steer_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[3]),
    .wr_op      (wr_op[3])
  );

  isq_steer #(
    .SLICE (4)
  ) u_steer_4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[4]),
    .wr_op      (wr_op[4])
  );

  isq_steer #(
    .SLICE (5)
  ) u_steer_5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[5]),
    .wr_op      (wr_op[5])
  );

  isq_steer #(
    .SLICE (6)
  ) u_steer_6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[6]),
    .wr_op      (wr_op[6])
  );

  isq_steer #(
    .SLICE (7)
  ) u_steer_7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .disp_valid (disp_valid),
    .disp_port  (disp_port),
    .lane_op    (lane_op),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .wr_valid   (wr_valid[7]),
    .wr_op      (wr_op[7])
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  logic                            early_en;
  logic [SLICES-1:0]               slice_iss_valid;
  logic [SLICES-1:0][ISS_OP_W-1:0] slice_iss_op;
  logic [SLICES-1:0]               slice_credit;
  logic [SLICES-1:0]               slice_empty;

  // Slice chains are left open until scan insertion connects them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // North row, west to east

  isq_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[0]),
    .wr_op         (wr_op[0]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[0]),
    .bc_out_cancel (bc_cancel[0]),
    .bc_out_tag    (bc_tag[0]),
    .iss_valid     (slice_iss_valid[0]),
    .iss_op        (slice_iss_op[0]),
    .credit        (slice_credit[0]),
    .empty         (slice_empty[0]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[0])
  );

  isq_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[1]),
    .wr_op         (wr_op[1]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[1]),
    .bc_out_cancel (bc_cancel[1]),
    .bc_out_tag    (bc_tag[1]),
    .iss_valid     (slice_iss_valid[1]),
    .iss_op        (slice_iss_op[1]),
    .credit        (slice_credit[1]),
    .empty         (slice_empty[1]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[1])
  );

  isq_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[2]),
    .wr_op         (wr_op[2]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[2]),
    .bc_out_cancel (bc_cancel[2]),
    .bc_out_tag    (bc_tag[2]),
    .iss_valid     (slice_iss_valid[2]),
    .iss_op        (slice_iss_op[2]),
    .credit        (slice_credit[2]),
    .empty         (slice_empty[2]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[2])
  );

  isq_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[3]),
    .wr_op         (wr_op[3]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[3]),
    .bc_out_cancel (bc_cancel[3]),
    .bc_out_tag    (bc_tag[3]),
    .iss_valid     (slice_iss_valid[3]),
    .iss_op        (slice_iss_op[3]),
    .credit        (slice_credit[3]),
    .empty         (slice_empty[3]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[3])
  );

  // South row, west to east

  isq_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[4]),
    .wr_op         (wr_op[4]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[4]),
    .bc_out_cancel (bc_cancel[4]),
    .bc_out_tag    (bc_tag[4]),
    .iss_valid     (slice_iss_valid[4]),
    .iss_op        (slice_iss_op[4]),
    .credit        (slice_credit[4]),
    .empty         (slice_empty[4]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[4])
  );

  isq_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[5]),
    .wr_op         (wr_op[5]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[5]),
    .bc_out_cancel (bc_cancel[5]),
    .bc_out_tag    (bc_tag[5]),
    .iss_valid     (slice_iss_valid[5]),
    .iss_op        (slice_iss_op[5]),
    .credit        (slice_credit[5]),
    .empty         (slice_empty[5]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[5])
  );

  isq_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[6]),
    .wr_op         (wr_op[6]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[6]),
    .bc_out_cancel (bc_cancel[6]),
    .bc_out_tag    (bc_tag[6]),
    .iss_valid     (slice_iss_valid[6]),
    .iss_op        (slice_iss_op[6]),
    .credit        (slice_credit[6]),
    .empty         (slice_empty[6]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[6])
  );

  isq_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid[7]),
    .wr_op         (wr_op[7]),
    .bc_in_valid   (bc_valid),
    .bc_in_cancel  (bc_cancel),
    .bc_in_tag     (bc_tag),
    .bc_out_valid  (bc_valid[7]),
    .bc_out_cancel (bc_cancel[7]),
    .bc_out_tag    (bc_tag[7]),
    .iss_valid     (slice_iss_valid[7]),
    .iss_op        (slice_iss_op[7]),
    .credit        (slice_credit[7]),
    .empty         (slice_empty[7]),
    .cfg_early_en  (early_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Outputs to rename and execution
  // ---------------------------------------------------------------------------

  isq_wake_out u_wake_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid),
    .bc_tag       (bc_tag),
    .slice_credit (slice_credit),
    .bus_valid_d1 (bus_valid_d1),
    .bus_tag_d1   (bus_tag_d1),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .cred_return  (cred_return)
  );

  isq_issue_out u_issue_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_iss_valid (slice_iss_valid),
    .slice_iss_op    (slice_iss_op),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op)
  );

  // ---------------------------------------------------------------------------
  // Registers and clock crossings
  // ---------------------------------------------------------------------------

  logic        ctrl_early_en;
  logic        ctrl_count_run;
  logic        ctrl_count_clear;
  logic        count_run;
  logic        count_clear;
  logic        core_reset;
  logic        count_req;
  logic [2:0]  count_select;
  logic        count_ack;
  logic [31:0] count_data;

  isq_csr u_csr (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_size     (ahb_size),
    .ahb_write    (ahb_write),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .core_reset   (core_reset),
    .early_en     (ctrl_early_en),
    .count_run    (ctrl_count_run),
    .count_clear  (ctrl_count_clear),
    .count_req    (count_req),
    .count_select (count_select),
    .count_ack    (count_ack),
    .count_data   (count_data)
  );

  // CTRL levels into clk
  isq_sync #(
    .RESET_VALUE (1'b1)
  ) u_early_en_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_early_en),
    .q     (early_en)
  );

  isq_sync #(
    .RESET_VALUE (1'b0)
  ) u_count_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_count_run),
    .q     (count_run)
  );

  isq_sync #(
    .RESET_VALUE (1'b0)
  ) u_count_clear_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_count_clear),
    .q     (count_clear)
  );

  // Core reset state into hclk. It is not reset by hresetn, so that
  // CORE_RESET is already valid in the first cycle after a fabric reset.
  isq_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (!core_rst_n),
    .q     (core_reset)
  );

  isq_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .count_run    (count_run),
    .count_clear  (count_clear),
    .disp_valid   (lane_valid),
    .iss_valid    (iss_valid),
    .bc_valid     (bc_valid),
    .bc_cancel    (bc_cancel),
    .slice_empty  (slice_empty),
    .count_req    (count_req),
    .count_select (count_select),
    .count_ack    (count_ack),
    .count_data   (count_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
