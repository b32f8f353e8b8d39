// =============================================================================
// isq_counters.sv
// Event counters and snapshot handshake on clk
// =============================================================================

module isq_counters
  import isq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Synchronized CTRL levels
  input  logic              count_run,
  input  logic              count_clear,

  // Events
  input  logic [LANES-1:0]  disp_valid,
  input  logic [SLICES-1:0] iss_valid,
  input  logic [SLICES-1:0] bc_valid,
  input  logic [SLICES-1:0] bc_cancel,
  input  logic [SLICES-1:0] slice_empty,

  // Snapshot handshake with isq_csr
  input  logic              count_req,
  input  logic [2:0]        count_select,
  output logic              count_ack,
  output logic [31:0]       count_data
);

  // ---------------------------------------------------------------------------
  // Event sampling
  // ---------------------------------------------------------------------------

  // The bus is sampled raw and decoded after the flops to avoid loading the
  // broadcast path with gates.
  logic [LANES-1:0]  dispatched_q;
  logic [SLICES-1:0] issued_q;
  logic [SLICES-1:0] bus_valid_q;
  logic [SLICES-1:0] bus_cancel_q;
  logic              idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_q <= '0;
      issued_q     <= '0;
      bus_valid_q  <= '0;
      bus_cancel_q <= '0;
      idle_q       <= 1'b0;
    end else begin
      dispatched_q <= disp_valid;
      issued_q     <= iss_valid;
      bus_valid_q  <= bc_valid;
      bus_cancel_q <= bc_cancel;
      idle_q       <= &slice_empty;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts per cycle
  // ---------------------------------------------------------------------------

  localparam int CYCLES      = 0;
  localparam int DISPATCHED  = 1;
  localparam int ISSUED      = 2;
  localparam int BROADCASTS  = 3;
  localparam int CANCELS     = 4;
  localparam int IDLE_CYCLES = 5;

  logic [3:0] dispatched;
  logic [3:0] issued;
  logic [3:0] broadcasts;
  logic [3:0] cancels;

  always_comb begin
    dispatched = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dispatched = dispatched + {3'd0, dispatched_q[lane]};
    end
  end

  always_comb begin
    issued     = '0;
    broadcasts = '0;
    cancels    = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      issued     = issued + {3'd0, issued_q[slice]};
      broadcasts = broadcasts + {3'd0, bus_valid_q[slice]};
      cancels    = cancels + {3'd0, bus_cancel_q[slice] && !bus_valid_q[slice]};
    end
  end

  // The counts get their own register stage, so that the 32-bit adders
  // start from flops.
  logic [COUNTERS-1:0][3:0] events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q[CYCLES]      <= 4'd1;
      events_q[DISPATCHED]  <= dispatched;
      events_q[ISSUED]      <= issued;
      events_q[BROADCASTS]  <= broadcasts;
      events_q[CANCELS]     <= cancels;
      events_q[IDLE_CYCLES] <= {3'd0, idle_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][31:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      count_q <= '0;
    end else if (count_run) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_q[counter] <= count_q[counter] + {28'd0, events_q[counter]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------

  logic        req_sync;
  logic        ack_q;
  logic [31:0] hold_q;
  logic [31:0] selected;

  isq_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  // count_select is held by isq_csr from before the request until after the
  // acknowledge, so it crosses without a synchronizer.
  always_comb begin
    selected = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (count_select == 3'(counter)) begin
        selected = count_q[counter];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !ack_q) begin
      hold_q <= selected;
    end
  end

  assign count_ack  = ack_q;
  assign count_data = hold_q;

endmodule
