// =============================================================================
// isq_crossing_tb.sv
// Counter enable crossing with a late first stage
// =============================================================================

// Synchronizer whose output lets the counters add
`ifndef COUNT_ENABLE_SYNC
`define COUNT_ENABLE_SYNC dut.u_count_run_sync
`endif

`define STRINGIFY(text) `"text`"

module isq_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import isq_pkg::*;
  import isq_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real    CLK_NS      = 1.176;
  localparam real    HCLK_NS     = 2.5;
  localparam real    HCLK_PHASE  = 0.8317;
  localparam real    DRIVE_NS    = 0.1;
  localparam real    WATCHDOG_NS = 20000.0;
  localparam int     SETTLE      = 40;
  // Clock edges from the synchronizer's input to its output, with the first
  // stage one edge late.
  localparam longint LATE_LAG    = 3;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  int   errors  = 0;

  initial
    forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Design and AHB-Lite manager
  // ===========================================================================

  logic [SLICES-1:0]               cred_return;
  logic [SLICES-1:0]               wake_valid;
  logic [SLICES-1:0][TAG_W-1:0]    wake_tag;
  logic [SLICES-1:0]               iss_valid;
  logic [SLICES-1:0][ISS_OP_W-1:0] iss_op;
  logic                            ahb_sel;
  logic [11:0]                     ahb_addr;
  logic [1:0]                      ahb_trans;
  logic                            ahb_write;
  logic [2:0]                      ahb_size;
  logic [31:0]                     ahb_wdata;
  logic                            ahb_readyout;
  logic [31:0]                     ahb_rdata;
  logic                            ahb_resp;
  logic [SCAN_CHAINS-1:0]          scan_out;

  isq_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .disp_valid   ('0),
    .disp_op      ('0),
    .cred_return  (cred_return),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .iss_valid    (iss_valid),
    .iss_op       (iss_op),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  isq_ahb_master u_master (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata)
  );

  function automatic void fail(string text);
    errors++;
    $display("CROSSING FAIL: %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Late first stage
  // ===========================================================================

  // The first stage takes the input of the edge before, as one that resolves
  // late would. Its flop is forced rather than its input, because a force on
  // the input would also hold the net that drives it, whose true value forms
  // the late one.
  logic input_q = 1'b0;
  logic late_q  = 1'b0;
  logic forced  = 1'b0;

  always @(posedge clk) begin
    input_q <= `COUNT_ENABLE_SYNC.d;
    late_q  <= input_q;
  end

  // Lag check
  longint edge_count  = 0;
  logic   input_seen  = 1'b0;
  logic   output_seen = 1'b0;
  longint input_edge  = 0;
  int     lags        = 0;

  always @(posedge clk) begin
    edge_count++;
    if (`COUNT_ENABLE_SYNC.d !== input_seen) begin
      input_seen = `COUNT_ENABLE_SYNC.d;
      input_edge = edge_count;
    end
    if (`COUNT_ENABLE_SYNC.q !== output_seen) begin
      output_seen = `COUNT_ENABLE_SYNC.q;
      if (forced) begin
        lags++;
        $display("crossing: %s moved to %b at clk edge %0d, its input at edge %0d",
                 `STRINGIFY(`COUNT_ENABLE_SYNC), output_seen, edge_count, input_edge);
        if (edge_count - input_edge != LATE_LAG)
          fail($sformatf("synchronizer output followed its input after %0d clk edges, not %0d",
                         edge_count - input_edge, LATE_LAG));
      end
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    ahb_transfer_t value;
    value = '{write: write, addr: addr, wdata: wdata, rdata: '0, error: 1'b0, done: 1'b0, waits: 0};
    return value;
  endfunction

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_transfer_t transfers [$];
    transfers.push_back(transfer(write, addr, wdata));
    @(posedge hclk);
    u_master.run(transfers);
    if (!transfers[0].done || transfers[0].error)
      fail($sformatf("%s of %03h: done %b, error %b", write ? "write" : "read", addr,
                     transfers[0].done, transfers[0].error));
    rdata = transfers[0].rdata;
  endtask

  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, ADDR_CTRL, value, rdata);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fabric_reset(int edges);
    @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
  endtask

  // Every counter is read and shown, so that a failing case shows them all.
  task automatic expect_zero(string after);
    string names [6] = '{"CYCLES", "DISPATCHED", "ISSUED", "BROADCASTS", "CANCELS", "IDLE_CYCLES"};
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value;
      access(1'b0, ADDR_CYCLES + 12'(4 * k), '0, value);
      $display("crossing: %-11s reads %0d after %s", names[k], value, after);
      if (value != 0)
        fail($sformatf("%s reads %0d after %s, expected 0", names[k], value, after));
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  initial begin
    logic [31:0] value;

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
        $display("CROSSING FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    $display("crossing: first stage of %s one clk edge late", `STRINGIFY(`COUNT_ENABLE_SYNC));

    // Resets, rst_n released in mid-cycle
    repeat (3) @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
    clocks(12);
    #(CLK_NS * 0.4) rst_n = 1'b1;
    clocks(SETTLE);
    force `COUNT_ENABLE_SYNC.stage1_q = late_q;
    forced = 1'b1;

    // The counters count through the late stage
    write_ctrl(COUNT_EN | EARLY_EN);
    clocks(SETTLE);
    access(1'b0, ADDR_CYCLES, '0, value);
    $display("crossing: CYCLES      reads %0d with CTRL at 3", value);
    if (value == 0)
      fail("CYCLES reads 0 with CTRL at 3");

    // CTRL from 7 to 1 by a write
    write_ctrl(COUNT_EN | COUNT_CLEAR | EARLY_EN);
    clocks(SETTLE);
    write_ctrl(EARLY_EN);
    clocks(SETTLE);
    expect_zero("CTRL went from 7 to 1");

    // CTRL from 7 to its reset value 1 by a fabric reset
    write_ctrl(COUNT_EN | COUNT_CLEAR | EARLY_EN);
    clocks(SETTLE);
    fabric_reset(4);
    clocks(SETTLE);
    expect_zero("a fabric reset with CTRL at 7");

    if (lags == 0)
      fail("the synchronizer output never moved, so the late stage was not exercised");
    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
