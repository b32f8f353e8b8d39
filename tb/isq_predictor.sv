// =============================================================================
// isq_predictor.sv
// Cycle model of wakeup, select and broadcast
// =============================================================================

module isq_predictor
  import isq_pkg::*;
  import isq_tb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  longint                          cycle,
  input  logic                            enable,
  input  logic                            early_en,
  input  logic [LANES-1:0]                disp_valid,
  input  logic [LANES-1:0][OP_W-1:0]      disp_op,
  input  logic [SLICES-1:0]               wake_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]    wake_tag,
  input  logic [SLICES-1:0]               iss_valid,
  input  logic [SLICES-1:0][ISS_OP_W-1:0] iss_op
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER       = -1;
  localparam int     HISTORY     = 8;
  localparam int     ERROR_LIMIT = 20;
  // Cycles for a CTRL change to reach the core, with margin.
  localparam int     SETTLE      = 8;

  typedef struct {
    logic [OP_W-1:0] op;
    longint          dispatched;
    bit [1:0]        ready;
    bit [1:0]        seen_a;
    bit [1:0]        seen_b;
    longint          both_seen [2];
  } entry_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  entry_t entries [int];
  int     next_index = 0;
  int     in_flight [$];
  int     queue [SLICES][$];

  int     selected [SLICES];
  bit [1:0] selected_spec [SLICES];
  longint selected_lane [SLICES];
  int     confirmed [SLICES];
  int     lane_owner [SLICES][longint];

  bit               lane_valid  [HISTORY][SLICES];
  bit               lane_cancel [HISTORY][SLICES];
  logic [TAG_W-1:0] lane_tag    [HISTORY][SLICES];

  int               predicted_issue [SLICES];
  bit               predicted_wake  [SLICES];
  logic [TAG_W-1:0] predicted_tag   [SLICES];

  // Ops seen at the ports, for resynchronising while the block is idle
  int     open_ops      = 0;
  int     open_wakes    = 0;
  bit     open_ctl [logic [CTL_W-1:0]];

  bit     trusted       = 1'b0;
  bit     model_early   = 1'b1;
  longint settled_from  = 0;
  longint reset_edge    = 0;
  longint release_edge  = NEVER;
  logic   rst_before    = 1'b1;

  int     errors        = 0;
  longint compared      = 0;

  function automatic void fail(longint t, string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: cycle %0d: model: %s", t, text);
  endfunction

  function automatic void clear_model();
    entries.delete();
    in_flight.delete();
    for (int s = 0; s < SLICES; s++) begin
      queue[s].delete();
      lane_owner[s].delete();
      selected[s]        = -1;
      selected_spec[s]   = '0;
      selected_lane[s]   = NEVER;
      confirmed[s]       = -1;
      predicted_issue[s] = -1;
      predicted_wake[s]  = 1'b0;
      predicted_tag[s]   = '0;
    end
    for (int h = 0; h < HISTORY; h++)
      for (int s = 0; s < SLICES; s++) begin
        lane_valid[h][s]  = 1'b0;
        lane_cancel[h][s] = 1'b0;
        lane_tag[h][s]    = '0;
      end
  endfunction

  initial
    clear_model();

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  function automatic logic [TAG_W-1:0] source_tag(logic [OP_W-1:0] op, int n);
    return op[OP_SRC0_LSB + TAG_W * n +: TAG_W];
  endfunction

  function automatic logic [TAG_W-1:0] grand_a(logic [OP_W-1:0] op, int n);
    return op[OP_GP0A_LSB + 2 * TAG_W * n +: TAG_W];
  endfunction

  function automatic logic [TAG_W-1:0] grand_b(logic [OP_W-1:0] op, int n);
    return op[OP_GP0B_LSB + 2 * TAG_W * n +: TAG_W];
  endfunction

  function automatic int latency_of(int index);
    return int'(entries[index].op[OP_LAT_LSB +: 2]) + 1;
  endfunction

  function automatic int slot(longint t);
    return int'(t % HISTORY);
  endfunction

  function automatic bit on_bus(longint t, logic [TAG_W-1:0] tag, bit confirming);
    for (int s = 0; s < SLICES; s++)
      if (lane_valid[slot(t)][s] && lane_tag[slot(t)][s] == tag && !(confirming && lane_cancel[slot(t)][s]))
        return 1'b1;
    return 1'b0;
  endfunction

  // 5.4: speculatively ready in the two cycles after both grandparents were
  // seen, unless already ready.
  function automatic bit speculative(int index, int n, longint t);
    return model_early && !entries[index].ready[n] && entries[index].both_seen[n] != NEVER
        && (t == entries[index].both_seen[n] + 1 || t == entries[index].both_seen[n] + 2);
  endfunction

  // In-flight match of an op presented in t-2, oldest lane cycle first. A
  // window that closes before t+1 is harmless, because speculative() is only
  // asked about cycles in which the entry is valid.
  function automatic void in_flight_match(int index, longint t);
    for (longint h = t - 3; h <= t; h++)
      for (int n = 0; n < 2; n++) begin
        if (on_bus(h, source_tag(entries[index].op, n), 1'b0))
          entries[index].ready[n] = 1'b1;
        if (on_bus(h, grand_a(entries[index].op, n), 1'b0))
          entries[index].seen_a[n] = 1'b1;
        if (on_bus(h, grand_b(entries[index].op, n), 1'b0))
          entries[index].seen_b[n] = 1'b1;
        if (entries[index].seen_a[n] && entries[index].seen_b[n] && entries[index].both_seen[n] == NEVER)
          entries[index].both_seen[n] = h;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle of every slice
  // ---------------------------------------------------------------------------

  function automatic void step(longint t);
    bit squashed [SLICES];

    // Confirm or squash the selects of cycle t-1 (5.5)
    for (int s = 0; s < SLICES; s++) begin
      confirmed[s] = -1;
      squashed[s]  = 1'b0;
      if (selected[s] < 0)
        continue;
      if ((!selected_spec[s][0] || on_bus(t - 1, source_tag(entries[selected[s]].op, 0), 1'b1))
          && (!selected_spec[s][1] || on_bus(t - 1, source_tag(entries[selected[s]].op, 1), 1'b1)))
        confirmed[s] = selected[s];
      else begin
        squashed[s] = 1'b1;
        if (selected_lane[s] != NEVER)
          lane_owner[s].delete(selected_lane[s]);
      end
    end

    // Broadcast lanes of cycle t (5.3)
    for (int s = 0; s < SLICES; s++) begin
      lane_valid[slot(t)][s]  = 1'b0;
      lane_cancel[slot(t)][s] = squashed[s];
      lane_tag[slot(t)][s]    = '0;
      if (lane_owner[s].exists(t)) begin
        int owner;
        owner = lane_owner[s][t];
        lane_valid[slot(t)][s]  = 1'b1;
        lane_cancel[slot(t)][s] = latency_of(owner) > 1;
        lane_tag[slot(t)][s]    = entries[owner].op[OP_DEST_LSB +: TAG_W];
        lane_owner[s].delete(t);
      end
    end

    // Requests and select, oldest first
    for (int s = 0; s < SLICES; s++) begin
      selected[s]      = -1;
      selected_spec[s] = '0;
      selected_lane[s] = NEVER;
      foreach (queue[s][k]) begin
        int index;
        bit request;
        index = queue[s][k];
        if (index == confirmed[s])
          continue;
        request = 1'b1;
        for (int n = 0; n < 2; n++)
          if (!entries[index].ready[n] && !speculative(index, n, t))
            request = 1'b0;
        if (!request)
          continue;
        selected[s] = index;
        for (int n = 0; n < 2; n++)
          selected_spec[s][n] = speculative(index, n, t);
        break;
      end
      if (selected[s] >= 0 && entries[selected[s]].op[OP_DEST_VLD_BIT]) begin
        longint wanted;
        wanted = t + (latency_of(selected[s]) <= 2 ? 1 : latency_of(selected[s]) - 1);
        while (wanted <= t + 3 && lane_owner[s].exists(wanted))
          wanted++;
        if (wanted > t + 3) begin
          if (trusted)
            fail(t, $sformatf("slice %0d has no free lane cycle for its select", s));
        end else begin
          lane_owner[s][wanted] = selected[s];
          selected_lane[s]      = wanted;
        end
      end
    end

    // Parent and grandparent matches against the lanes of cycle t
    for (int s = 0; s < SLICES; s++)
      foreach (queue[s][k]) begin
        int index;
        index = queue[s][k];
        for (int n = 0; n < 2; n++) begin
          if (on_bus(t, source_tag(entries[index].op, n), 1'b0))
            entries[index].ready[n] = 1'b1;
          if (on_bus(t, grand_a(entries[index].op, n), 1'b0))
            entries[index].seen_a[n] = 1'b1;
          if (on_bus(t, grand_b(entries[index].op, n), 1'b0))
            entries[index].seen_b[n] = 1'b1;
          if (entries[index].seen_a[n] && entries[index].seen_b[n] && entries[index].both_seen[n] == NEVER)
            entries[index].both_seen[n] = t;
        end
      end

    // Confirmed entries leave; ops presented in t-2 are written
    for (int s = 0; s < SLICES; s++)
      if (confirmed[s] >= 0)
        foreach (queue[s][k])
          if (queue[s][k] == confirmed[s]) begin
            queue[s].delete(k);
            break;
          end
    while (in_flight.size() != 0 && entries[in_flight[0]].dispatched + 3 == t + 1) begin
      int index;
      index = in_flight.pop_front();
      in_flight_match(index, t);
      queue[int'(entries[index].op[OP_PORT_LSB +: 3])].push_back(index);
    end

    // Ports in cycle t+1
    for (int s = 0; s < SLICES; s++) begin
      predicted_issue[s] = confirmed[s];
      predicted_wake[s]  = lane_valid[slot(t)][s];
      predicted_tag[s]   = lane_tag[slot(t)][s];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  function automatic void compare(longint t);
    for (int s = 0; s < SLICES; s++) begin
      logic [ISS_OP_W-1:0] expected;
      expected = '0;
      if (predicted_issue[s] >= 0) begin
        logic [OP_W-1:0] op;
        op = entries[predicted_issue[s]].op;
        expected = {op[OP_DEST_VLD_BIT], op[OP_SRC1_LSB +: TAG_W], op[OP_SRC0_LSB +: TAG_W],
                    op[OP_DEST_LSB +: TAG_W], op[CTL_W-1:0]};
      end
      if (iss_valid[s] != (predicted_issue[s] >= 0) || (iss_valid[s] && iss_op[s] != expected))
        fail(t, $sformatf("slice %0d shows iss_valid %b iss_op %013h, the model gives %b %013h", s,
                          iss_valid[s], iss_op[s], predicted_issue[s] >= 0, expected));
      if (wake_valid[s] != predicted_wake[s] || (wake_valid[s] && wake_tag[s] != predicted_tag[s]))
        fail(t, $sformatf("lane %0d shows wake_valid %b wake_tag %02h, the model gives %b %02h", s,
                          wake_valid[s], wake_tag[s], predicted_wake[s], predicted_tag[s]));
    end
    compared++;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  // The model is trusted from a cycle in which the block holds no op and
  // EARLY_EN has been stable long enough to have reached the core. A CTRL
  // change or a reset makes it wait for the next such cycle.
  function automatic void check_cycle(longint t);
    bit capturing;

    if (!rst_n && rst_before) begin
      reset_edge   = t + 1;
      release_edge = NEVER;
      trusted      = 1'b0;
    end
    if (rst_n && !rst_before)
      release_edge = t + 1;
    rst_before = rst_n;
    capturing  = !(t >= reset_edge && (release_edge == NEVER || t <= release_edge));

    if (early_en != model_early) begin
      model_early  = early_en;
      settled_from = t + SETTLE;
      trusted      = 1'b0;
    end

    // Port bookkeeping
    for (int s = 0; s < SLICES; s++) begin
      if (iss_valid[s] && open_ctl.exists(iss_op[s][CTL_W-1:0])) begin
        open_ctl.delete(iss_op[s][CTL_W-1:0]);
        open_ops--;
        if (iss_op[s][ISS_DEST_VLD_BIT])
          open_wakes++;
      end
      if (wake_valid[s] && open_wakes > 0)
        open_wakes--;
    end
    if (t == reset_edge + 2) begin
      clear_model();
      open_ctl.delete();
      open_ops   = 0;
      open_wakes = 0;
    end

    if (trusted)
      compare(t);
    else if (release_edge != NEVER && t > release_edge + 3 && t >= settled_from && open_ops == 0
             && open_wakes == 0) begin
      clear_model();
      trusted = 1'b1;
    end
    step(t);

    if (capturing)
      for (int lane = 0; lane < LANES; lane++)
        if (disp_valid[lane]) begin
          entry_t entry;
          entry.op           = disp_op[lane];
          entry.dispatched   = t;
          entry.ready        = disp_op[lane][OP_SRC_RDY_LSB +: 2];
          entry.seen_a       = '0;
          entry.seen_b       = '0;
          entry.both_seen[0] = NEVER;
          entry.both_seen[1] = NEVER;
          entries[next_index] = entry;
          in_flight.push_back(next_index);
          next_index++;
          open_ctl[disp_op[lane][CTL_W-1:0]] = 1'b1;
          open_ops++;
        end
  endfunction

  always @(posedge clk)
    if (enable)
      check_cycle(cycle);

endmodule
