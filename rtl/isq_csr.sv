// =============================================================================
// isq_csr.sv
// AHB-Lite registers on hclk
// =============================================================================

module isq_csr
  import isq_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite subordinate
  input  logic        ahb_sel,
  // Only HTRANS[1], HADDR[11:2] and HWDATA[2:0] are used, and HSIZE is
  // ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Core reset state, synchronized to hclk
  input  logic        core_reset,

  // CTRL levels
  output logic        early_en,
  output logic        count_run,
  output logic        count_clear,

  // Snapshot handshake with isq_counters
  output logic        count_req,
  output logic [2:0]  count_select,
  input  logic        count_ack,
  input  logic [31:0] count_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:2] ID_WORD      = 10'h000;
  localparam logic [11:2] CTRL_WORD    = 10'h001;
  localparam logic [11:2] STATUS_WORD  = 10'h002;
  localparam logic [11:2] COUNT_FIRST  = 10'h004;
  localparam logic [11:2] COUNT_LAST   = 10'h009;

  localparam logic [31:0] ID_VALUE     = 32'h4953_5101;
  localparam logic [2:0]  CTRL_RESET   = 3'b001;
  localparam logic [2:0]  HOLDOFF      = 3'd6;

  // ---------------------------------------------------------------------------
  // Transfer decode
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    COUNT_WAIT,
    COUNT_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state_q;
  state_t state_next;
  state_t transfer_state;

  logic        accept;
  logic        to_counter;
  logic [11:2] word_q;
  logic        write_q;
  logic [2:0]  holdoff_q;
  logic        req_q;
  logic        ack_sync;
  logic        snapshot;

  assign accept     = ahb_sel && ahb_ready && ahb_trans[1];
  assign to_counter = ahb_addr[11:2] >= COUNT_FIRST && ahb_addr[11:2] <= COUNT_LAST;

  always_comb begin
    if (to_counter && core_reset) begin
      transfer_state = ERROR_FIRST;
    end else if (ahb_write) begin
      transfer_state = WRITE;
    end else if (to_counter) begin
      transfer_state = COUNT_WAIT;
    end else begin
      transfer_state = READ;
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase state
  // ---------------------------------------------------------------------------

  // A core reset seen together with the acknowledge still ends the read with
  // ERROR, so that the read never returns a snapshot racing the reset.
  assign snapshot = state_q == COUNT_WAIT && req_q && ack_sync && !core_reset;

  always_comb begin
    case (state_q)
      COUNT_WAIT: begin
        if (core_reset) begin
          state_next = ERROR_FIRST;
        end else if (snapshot) begin
          state_next = COUNT_DONE;
        end else begin
          state_next = COUNT_WAIT;
        end
      end
      ERROR_FIRST: state_next = ERROR_LAST;
      default: begin
        if (accept) begin
          state_next = transfer_state;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept && ahb_readyout) begin
      word_q  <= ahb_addr[11:2];
      write_q <= ahb_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept && ahb_readyout && to_counter && !ahb_write) begin
      count_select <= 3'(ahb_addr[11:2] - COUNT_FIRST);
    end
  end

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------

  logic [2:0] ctrl_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= CTRL_RESET;
    end else if (state_q == WRITE && word_q == CTRL_WORD) begin
      ctrl_q <= ahb_wdata[2:0];
    end
  end

  assign early_en    = ctrl_q[0];
  assign count_clear = ctrl_q[2];

  // The counters add on a registered run level (COUNT_EN and not
  // COUNT_CLEAR) that crosses beside COUNT_CLEAR. The two synchronizers can
  // resolve a cycle apart, and the run level is 1 only for a CTRL value that
  // counts, so the skew can delay a count but never add one.
  logic run_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run_q <= CTRL_RESET[1] & ~CTRL_RESET[2];
    end else if (state_q == WRITE && word_q == CTRL_WORD) begin
      run_q <= ahb_wdata[1] & ~ahb_wdata[2];
    end
  end

  assign count_run = run_q;

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------

  isq_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (count_ack),
    .q     (ack_sync)
  );

  // Holdoff after reset release and after an aborted read. An acknowledge
  // left over from before can then drain through u_ack_sync before the next
  // request is raised.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      holdoff_q <= HOLDOFF;
    end else if (state_q == ERROR_LAST && !write_q) begin
      holdoff_q <= HOLDOFF;
    end else if (holdoff_q != 3'd0) begin
      holdoff_q <= holdoff_q - 3'd1;
    end
  end

  // The request is raised one cycle into the data phase at the earliest, so a
  // CTRL write just before the read reaches the core first.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_q <= 1'b0;
    end else begin
      req_q <= state_q == COUNT_WAIT
            && !core_reset
            && !ack_sync
            && (req_q || holdoff_q == 3'd0);
    end
  end

  logic [31:0] snapshot_q;

  always_ff @(posedge hclk) begin
    if (snapshot) begin
      snapshot_q <= count_data;
    end
  end

  assign count_req = req_q;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (word_q)
      ID_WORD:     read_data = ID_VALUE;
      CTRL_WORD:   read_data = {29'd0, ctrl_q};
      STATUS_WORD: read_data = {16'd0, 8'(ENTRIES), 7'd0, core_reset};
      default:     read_data = '0;
    endcase
  end

  // The outputs are gated by hresetn itself, because they must show the idle
  // response in the first cycle of a fabric reset as well.
  always_comb begin
    ahb_readyout = 1'b1;
    ahb_resp     = 1'b0;
    ahb_rdata    = '0;
    if (hresetn) begin
      case (state_q)
        READ:        ahb_rdata    = read_data;
        COUNT_DONE:  ahb_rdata    = snapshot_q;
        COUNT_WAIT:  ahb_readyout = 1'b0;
        ERROR_FIRST: begin
          ahb_readyout = 1'b0;
          ahb_resp     = 1'b1;
        end
        ERROR_LAST:  ahb_resp     = 1'b1;
        default:     ;
      endcase
    end
  end

endmodule
