// =============================================================================
// isq_ahb_monitor.sv
// AHB-Lite response and register checker
// =============================================================================

module isq_ahb_monitor
  import isq_pkg::*;
  import isq_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  input  logic        ahb_readyout,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_resp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  ERROR_LIMIT = 20;
  localparam int  WAIT_LIMIT  = 64;
  // Time for a change of rst_n to reach STATUS through both synchronizers.
  localparam real SETTLE_NS   = 25.0;

  int          errors = 0;
  bit          armed  = 1'b0;
  logic [31:0] ctrl   = CTRL_RESET;
  realtime     rst_changed = 0.0;

  bit          in_data     = 1'b0;
  bit          error_first = 1'b0;
  bit          data_write;
  logic [11:0] data_addr;
  realtime     data_start;
  int          waits;

  always @(rst_n)
    rst_changed = $realtime;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: %0.3f ns: AHB-Lite: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected responses
  // ---------------------------------------------------------------------------

  function automatic bit core_reset_settled();
    return rst_changed < data_start - SETTLE_NS;
  endfunction

  function automatic void check_read(logic [31:0] data);
    logic [31:0] expected;
    bit          known;
    known = 1'b1;
    case (data_addr[11:2])
      10'h000: expected = ID_VALUE;
      10'h001: expected = ctrl;
      10'h002: begin
        expected = {16'h0, 8'(ENTRIES), 7'h0, !rst_n};
        known    = core_reset_settled();
        if (!known && (data & 32'hFFFF_FFFE) != (expected & 32'hFFFF_FFFE))
          fail($sformatf("STATUS read %08h, expected %08h in bits other than CORE_RESET", data, expected));
      end
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009: known = 1'b0;
      default: expected = '0;
    endcase
    if (known && data != expected)
      fail($sformatf("read of %03h returned %08h, expected %08h", data_addr, data, expected));
  endfunction

  function automatic void check_response(bit error);
    if (!is_counter(data_addr)) begin
      if (error)
        fail($sformatf("ERROR response to %03h, which is not a counter", data_addr));
    end else if (core_reset_settled()) begin
      if (!rst_n && !error)
        fail($sformatf("OKAY response to counter %03h during a core reset", data_addr));
      if (rst_n && error)
        fail($sformatf("ERROR response to counter %03h outside a core reset", data_addr));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Release of the fabric reset
  // ---------------------------------------------------------------------------

  // The constraints take the paths from a rising hresetn to the outputs as
  // false. That holds only if the release moves none of them, so from the
  // rising hresetn to the next hclk edge every output must keep the idle
  // response, after a reset that saw at least one hclk edge.
  bit reset_edge = 1'b0;
  bit releasing  = 1'b0;

  function automatic void check_release();
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== '0)
      fail($sformatf("readyout %b, resp %b, rdata %08h moved at the release of the fabric reset",
                     ahb_readyout, ahb_resp, ahb_rdata));
  endfunction

  always @(negedge hresetn)
    reset_edge = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn)
      reset_edge = 1'b1;
    releasing = 1'b0;
  end

  always @(posedge hresetn) begin
    if (armed && reset_edge) begin
      releasing = 1'b1;
      check_release();
    end
  end

  always @(ahb_readyout, ahb_resp, ahb_rdata)
    if (releasing)
      check_release();

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  // Nothing is judged before the first edge of the first fabric reset, because
  // the flip-flops start from random values in gate-level runs.
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (armed && (!ahb_readyout || ahb_resp || ahb_rdata != '0))
        fail($sformatf("readyout %b, resp %b, rdata %08h during fabric reset", ahb_readyout, ahb_resp, ahb_rdata));
      armed       = 1'b1;
      in_data     = 1'b0;
      error_first = 1'b0;
      ctrl        = CTRL_RESET;
    end else if (armed) begin
      if (!in_data) begin
        if (!ahb_readyout || ahb_resp || ahb_rdata != '0)
          fail($sformatf("readyout %b, resp %b, rdata %08h with no data phase", ahb_readyout, ahb_resp, ahb_rdata));
      end else if (error_first) begin
        if (!ahb_readyout || !ahb_resp || ahb_rdata != '0)
          fail($sformatf("second ERROR cycle shows readyout %b, resp %b, rdata %08h", ahb_readyout, ahb_resp, ahb_rdata));
        check_response(1'b1);
        in_data     = 1'b0;
        error_first = 1'b0;
      end else if (!ahb_readyout) begin
        if (ahb_rdata != '0)
          fail($sformatf("rdata %08h while the data phase waits", ahb_rdata));
        if (ahb_resp)
          error_first = 1'b1;
        else if (data_write || !is_counter(data_addr))
          fail($sformatf("wait state on %s of %03h", data_write ? "write" : "read", data_addr));
        waits++;
        if (waits == WAIT_LIMIT)
          fail($sformatf("read of %03h has waited %0d cycles", data_addr, WAIT_LIMIT));
      end else if (ahb_resp) begin
        fail($sformatf("ERROR response to %03h ends without its first cycle", data_addr));
        in_data = 1'b0;
      end else begin
        check_response(1'b0);
        if (data_write) begin
          if (ahb_rdata != '0)
            fail($sformatf("rdata %08h at the end of a write", ahb_rdata));
          if (data_addr[11:2] == ADDR_CTRL[11:2])
            ctrl = ahb_wdata & 32'h7;
        end else
          check_read(ahb_rdata);
        in_data = 1'b0;
      end

      if (ahb_sel && ahb_ready && ahb_trans[1]) begin
        if (in_data)
          fail("address phase accepted while a data phase waits");
        in_data    = 1'b1;
        data_write = ahb_write;
        data_addr  = ahb_addr;
        data_start = $realtime;
        waits      = 0;
      end
    end
  end

endmodule
