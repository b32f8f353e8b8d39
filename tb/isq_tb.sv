// =============================================================================
// isq_tb.sv
// Self-checking top-level testbench of the scheduler
// =============================================================================

module isq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import isq_pkg::*;
  import isq_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // Tasks move inputs this long after an edge (see isq_ahb_master).
  localparam real DRIVE_NS    = 0.1;
  localparam real HCLK_NS     = 2.5;
  localparam real HCLK_PHASE  = 0.83;
  localparam int  ERROR_LIMIT = 20;

  real         period_ns   = 1.176;
  logic        clk         = 1'b0;
  logic        hclk        = 1'b0;
  logic        bench_rst_n = 1'b0;
  logic        hresetn     = 1'b0;
  logic        trace_mode  = 1'b0;
  logic        test_mode   = 1'b0;
  longint      cycle       = -1;
  int          errors      = 0;
  int unsigned rng         = 32'h0BAD_5EED;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design and bench components
  // ===========================================================================

  logic                            rst_n;
  logic [LANES-1:0]                disp_valid;
  logic [LANES-1:0][OP_W-1:0]      disp_op;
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
  logic                            ahb_ready;
  logic                            ahb_readyout;
  logic [31:0]                     ahb_rdata;
  logic                            ahb_resp;
  logic [SCAN_CHAINS-1:0]          scan_out;

  logic [LANES-1:0]                rename_valid;
  logic [LANES-1:0][OP_W-1:0]      rename_op;
  logic                            trace_rst_n;
  logic [LANES-1:0]                trace_valid;
  logic [LANES-1:0][OP_W-1:0]      trace_op;

  assign rst_n      = trace_mode ? trace_rst_n : bench_rst_n;
  assign disp_valid = trace_mode ? trace_valid : rename_valid;
  assign disp_op    = trace_mode ? trace_op    : rename_op;
  assign ahb_ready  = ahb_readyout;

  isq_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .disp_valid   (disp_valid),
    .disp_op      (disp_op),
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
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  isq_rename u_rename (
    .clk         (clk),
    .rst_n       (rst_n),
    .cred_return (cred_return),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .iss_valid   (iss_valid),
    .iss_op      (iss_op),
    .disp_valid  (rename_valid),
    .disp_op     (rename_op)
  );

  isq_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .enable      (!trace_mode),
    .disp_valid  (disp_valid),
    .disp_op     (disp_op),
    .cred_return (cred_return),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .iss_valid   (iss_valid),
    .iss_op      (iss_op)
  );

  isq_predictor u_predictor (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .enable      (!trace_mode),
    .early_en    (u_monitor.ctrl[0]),
    .disp_valid  (disp_valid),
    .disp_op     (disp_op),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .iss_valid   (iss_valid),
    .iss_op      (iss_op)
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

  isq_ahb_monitor u_monitor (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rst_n        (rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  isq_trace_player u_player (
    .clk         (clk),
    .cred_return (cred_return),
    .wake_valid  (wake_valid),
    .wake_tag    (wake_tag),
    .iss_valid   (iss_valid),
    .iss_op      (iss_op),
    .rst_n       (trace_rst_n),
    .disp_valid  (trace_valid),
    .disp_op     (trace_op)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic int error_count();
    return errors + u_scoreboard.errors + u_predictor.errors + u_monitor.errors + u_player.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("isq_tb: %0d ops issued, %0d cycles compared with the model", u_scoreboard.issued_total,
             u_predictor.compared);
    if (!trace_mode && u_predictor.compared == 0)
      fail("the model never took up the comparison");
    if (error_count() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count());
    $finish;
  endtask

  always @(posedge clk)
    if (error_count() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count());
      $finish;
    end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n moves in the middle of a clk cycle, as an asynchronous input would.
  task automatic start_up();
    repeat (3) @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
    clocks(12);
    #(period_ns * 0.4) bench_rst_n = 1'b1;
    clocks(4);
  endtask

  // Junk is offered on the dispatch lanes from the second cycle of the
  // internal reset to the last cycle before release, where none may be
  // captured.
  task automatic core_reset(int low_cycles, bit junk);
    @(posedge clk);
    #(period_ns * 0.4) bench_rst_n = 1'b0;
    clocks(2);
    #(DRIVE_NS) u_rename.junk = junk;
    clocks(low_cycles);
    #(DRIVE_NS) u_rename.junk = 1'b0;
    #(period_ns * 0.3) bench_rst_n = 1'b1;
    clocks(4);
  endtask

  // Returns right after the releasing edge, so that a transfer can start in
  // the first cycle after the reset.
  task automatic fabric_reset(int low_cycles);
    @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
  endtask

  // Starts the transfers and asserts hresetn in the middle of the first data
  // phase, as AHB-Lite allows, for the given number of hclk edges. Returns
  // right after the release.
  task automatic reset_in_data_phase(ref ahb_transfer_t transfers [$], input int edges);
    @(posedge hclk);
    fork
      u_master.run(transfers);
      begin
        @(posedge hclk);
        #(HCLK_NS * 0.4) hresetn = 1'b0;
        repeat (edges) @(posedge hclk);
      end
    join
    #(DRIVE_NS) hresetn = 1'b1;
  endtask

  // Waits until every op has issued and broadcast, and every slice has
  // returned all of its credits.
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while ((u_rename.busy() || !u_scoreboard.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic has not drained after %0d cycles, %0d ops waiting", limit, u_scoreboard.outstanding()));
    clocks(ENTRIES + 8);
    for (int s = 0; s < SLICES; s++)
      if (u_rename.credits_of(s) != ENTRIES)
        fail($sformatf("rename holds %0d credits for slice %0d when idle, expected %0d",
                       u_rename.credits_of(s), s, ENTRIES));
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    ahb_transfer_t value;
    value.write = write;
    value.addr  = addr;
    value.wdata = wdata;
    value.rdata = '0;
    value.error = 1'b0;
    value.done  = 1'b0;
    value.waits = 0;
    return value;
  endfunction

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    ahb_transfer_t transfers [$];
    transfers.push_back(transfer(write, addr, wdata));
    repeat (1 + random_below(rng, 3)) @(posedge hclk);
    u_master.run(transfers);
    if (!transfers[0].done)
      fail($sformatf("transfer to %03h did not complete", addr));
    rdata = transfers[0].rdata;
    error = transfers[0].error;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, addr, wdata, rdata, error);
    if (error)
      fail($sformatf("write of %08h to %03h got ERROR", wdata, addr));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    access(1'b0, addr, '0, rdata, error);
    if (error)
      fail($sformatf("read of %03h got ERROR", addr));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] wanted);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    if (rdata != wanted)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, rdata, wanted));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr);
    logic [31:0] rdata;
    bit          error;
    access(write, addr, 32'hFFFF_FFFF, rdata, error);
    if (!error)
      fail($sformatf("%s of counter %03h during a core reset got OKAY", write ? "write" : "read", addr));
  endtask

  // The core follows CTRL within three core cycles of the data phase. The
  // wait also covers the settling time of isq_predictor.
  task automatic set_ctrl(logic [31:0] value);
    write_reg(ADDR_CTRL, value);
    clocks(10);
  endtask

  // ===========================================================================
  // Directed traffic
  // ===========================================================================

  // grandparent names the op whose dest fills both grandparent fields of
  // source 0 in place of rule 6
  function automatic int op(int slice, int latency, int source0 = NO_OP, int source1 = NO_OP,
                            bit dest_vld = 1'b1, int grandparent = NO_OP);
    op_request_t request;
    request.slice    = slice;
    request.latency  = latency;
    request.dest_vld = dest_vld;
    request.source0  = source0;
    request.source1  = source1;
    request.grand0a  = grandparent;
    request.grand0b  = grandparent;
    request.grand1a  = NO_OP;
    request.grand1b  = NO_OP;
    request.tag      = NO_TAG;
    return u_rename.add_op(request);
  endfunction

  function automatic void grandparents(int id, int source, int first, int second);
    u_rename.name_grandparents(id, source, first, second);
  endfunction

  function automatic void send(int ids [$]);
    u_rename.queue_bundle(ids);
  endfunction

  function automatic void expect_cycle(string what, string event_name, longint got, longint wanted);
    if (got != wanted)
      fail($sformatf("%s %s in cycle %0d, expected %0d", what, event_name, got, wanted));
  endfunction

  function automatic void expect_dispatch(string what, int id, longint wanted);
    expect_cycle(what, "dispatched", u_scoreboard.dispatch_cycle(id), wanted);
  endfunction

  function automatic void expect_issue(string what, int id, longint wanted);
    expect_cycle(what, "issued", u_scoreboard.issue_cycle(id), wanted);
  endfunction

  function automatic void expect_wake(string what, int id, longint wanted);
    expect_cycle(what, "shown on wake_tag", u_scoreboard.wake_cycle(id), wanted);
  endfunction

  // ===========================================================================
  // Planned traffic
  // ===========================================================================

  // A plan places every op in the cycle in which it is presented, counted
  // from the plan's first bundle. Bundles are queued back to back, empty ones
  // included, so the cycles hold as long as credits last. An op that leaves
  // late no longer tests what its case was built for, so plan_check fails on
  // it, as on a planned issue cycle that is missed.
  localparam int NEVER_BACK = 1 << 30;

  int    plan_ids [$];
  int    plan_at [int];
  int    plan_back [int];
  int    plan_issue_ids [$];
  int    plan_issue_at [$];
  string plan_issue_what [$];

  function automatic void plan_clear();
    plan_ids.delete();
    plan_at.delete();
    plan_back.delete();
    plan_issue_ids.delete();
    plan_issue_at.delete();
    plan_issue_what.delete();
  endfunction

  function automatic void plan(int at, int id);
    plan_ids.push_back(id);
    plan_at[id]   = at;
    plan_back[id] = NEVER_BACK;
  endfunction

  // The credit of an op is usable again two cycles after its issue
  function automatic void plan_issue(int id, int at, string what);
    plan_issue_ids.push_back(id);
    plan_issue_at.push_back(at);
    plan_issue_what.push_back(what);
    plan_back[id] = at + 2;
  endfunction

  function automatic int plan_held(int slice, int at);
    int held;
    held = 0;
    foreach (plan_ids[k])
      if (u_rename.ops[plan_ids[k]].request.slice == slice && plan_at[plan_ids[k]] <= at
          && plan_back[plan_ids[k]] > at)
        held++;
    return held;
  endfunction

  // First cycle from at on in which every slice of the list has count
  // credits to spare
  function automatic int plan_credit(int slices [$], int count, int at);
    bit short;
    do begin
      short = 1'b0;
      foreach (slices[k])
        if (plan_held(slices[k], at) + count > ENTRIES)
          short = 1'b1;
      if (short)
        at++;
    end while (short);
    return at;
  endfunction

  // A plan counts on every credit, which after a reset come back one a cycle
  task automatic plan_send();
    int bundles [int][$];
    int last;
    for (int s = 0; s < SLICES; s++)
      while (u_rename.credits_of(s) < ENTRIES)
        @(posedge clk);
    last = 0;
    foreach (plan_ids[k]) begin
      bundles[plan_at[plan_ids[k]]].push_back(plan_ids[k]);
      if (plan_at[plan_ids[k]] > last)
        last = plan_at[plan_ids[k]];
    end
    for (int at = 0; at <= last; at++) begin
      int bundle [$];
      if (bundles.exists(at))
        bundle = bundles[at];
      if (bundle.size() > LANES)
        fail($sformatf("plan puts %0d ops in cycle %0d", bundle.size(), at));
      send(bundle);
    end
  endtask

  function automatic void plan_check(string what);
    longint start;
    start = u_scoreboard.dispatch_cycle(plan_ids[0]) - plan_at[plan_ids[0]];
    foreach (plan_ids[k])
      if (u_scoreboard.dispatch_cycle(plan_ids[k]) != start + plan_at[plan_ids[k]]) begin
        fail($sformatf("%s: op %0d planned for cycle %0d was dispatched in cycle %0d", what, plan_ids[k],
                       start + plan_at[plan_ids[k]], u_scoreboard.dispatch_cycle(plan_ids[k])));
        return;
      end
    foreach (plan_issue_ids[k])
      expect_issue({what, ": ", plan_issue_what[k]}, plan_issue_ids[k], start + plan_issue_at[k]);
  endfunction

  // ===========================================================================
  // Tests: dependency timing
  // ===========================================================================

  // A chain of single-cycle ops, the head ready. The second link wakes through
  // its parent, and every later link wakes early and issues one cycle after
  // its parent. Without early wakeup every link follows two cycles later.
  // Sent one link per cycle, the third link is still in flight when the head
  // broadcasts, and must take its early window from that broadcast.
  task automatic chain(int slices [$], int per_cycle, bit early);
    int     ids [$];
    int     bundle [$];
    longint start;
    string  what;
    foreach (slices[k])
      ids.push_back(op(slices[k], 1, k == 0 ? NO_OP : ids[k - 1]));
    foreach (ids[k]) begin
      bundle.push_back(ids[k]);
      if (bundle.size() == per_cycle || k == ids.size() - 1) begin
        send(bundle);
        bundle.delete();
      end
    end
    drain();

    start = u_scoreboard.dispatch_cycle(ids[0]);
    foreach (ids[k]) begin
      what = $sformatf("chain link %0d (slice %0d, early wakeup %0d)", k, slices[k], early);
      expect_dispatch(what, ids[k], start + k / per_cycle);
      expect_issue(what, ids[k], k == 0 ? start + 5 : early ? start + 6 + k : start + 5 + 2 * k);
    end
  endtask

  task automatic test_chain();
    int across [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1};
    int pair   [$] = '{2, 5, 2, 5, 2, 5, 2, 5, 2, 5};
    int six    [$] = '{0, 1, 2, 3, 4, 5};
    int single [$] = '{6, 6, 6, 6, 6, 6};

    // Early wakeup on
    chain(across, 6, 1'b1);
    chain(pair, 2, 1'b1);
    chain(six, 1, 1'b1);
    chain(single, 1, 1'b1);

    // Early wakeup off
    set_ctrl(0);
    chain(across, 6, 1'b0);
    chain(pair, 2, 1'b0);
    chain(six, 1, 1'b0);
    chain(single, 1, 1'b0);

    set_ctrl(EARLY_EN);
    chain(across, 6, 1'b1);
  endtask

  // Six ready ops for each slice of a group, two, two, one and one per cycle,
  // which is the most that rule 2 allows. They issue one per cycle from u+5
  // and none waits more than seven cycles. Then every slice is filled and
  // drained in age order.
  task automatic test_rate();
    int groups [3][$] = '{'{0, 1, 2}, '{3, 4, 5}, '{6, 7}};
    int counts [4]    = '{2, 2, 1, 1};

    foreach (groups[g]) begin
      int     ids [SLICES][$];
      longint start;
      foreach (counts[c]) begin
        int bundle [$];
        for (int slot = 0; slot < counts[c]; slot++)
          foreach (groups[g][k]) begin
            int id;
            id = op(groups[g][k], 1 + int'(random_below(rng, 4)));
            ids[groups[g][k]].push_back(id);
            bundle.push_back(id);
          end
        send(bundle);
      end
      drain();

      start = u_scoreboard.dispatch_cycle(ids[groups[g][0]][0]);
      foreach (groups[g][k]) begin
        int slice;
        slice = groups[g][k];
        foreach (ids[slice][j]) begin
          string  what;
          longint issued;
          what   = $sformatf("rate-limit op %0d of slice %0d", j, slice);
          issued = u_scoreboard.issue_cycle(ids[slice][j]);
          expect_issue(what, ids[slice][j], start + 5 + j);
          if (issued - u_scoreboard.dispatch_cycle(ids[slice][j]) > 7)
            fail($sformatf("%s waited %0d cycles", what, issued - u_scoreboard.dispatch_cycle(ids[slice][j])));
        end
      end
    end

    // Full slices
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < SLICES; s++)
        full_slice(s);
  endtask

  // A slice is filled with ops that wait on the end of one of two chains of
  // latency-4 ops. The first chain releases its waiters, whose entries are
  // then taken by new ops that wait on the second chain, so that entry
  // positions no longer follow age. Each group wakes in one cycle and must
  // issue oldest first, one per cycle.
  task automatic full_slice(int slice);
    int first [$];
    int second [$];
    int early [$];
    int late [$];
    for (int k = 0; k < 20; k++) begin
      int bundle [$];
      if (k < 11) begin
        first.push_back(op((slice + 1) % SLICES, 4, k == 0 ? NO_OP : first[k - 1]));
        bundle.push_back(first[k]);
      end
      second.push_back(op((slice + 2) % SLICES, 4, k == 0 ? NO_OP : second[k - 1]));
      bundle.push_back(second[k]);
      send(bundle);
    end

    for (int k = 0; k < ENTRIES; k++) begin
      bit held_late;
      held_late = random_below(rng, 2) != 0;
      if (held_late)
        late.push_back(op(slice, 1 + int'(random_below(rng, 4)), second[19], NO_OP, random_below(rng, 8) != 0));
      else
        early.push_back(op(slice, 1 + int'(random_below(rng, 4)), first[10], NO_OP, random_below(rng, 8) != 0));
      send('{held_late ? late[late.size() - 1] : early[early.size() - 1]});
    end
    foreach (early[k]) begin
      late.push_back(op(slice, 1 + int'(random_below(rng, 4)), second[19]));
      send('{late[late.size() - 1]});
    end
    drain();

    foreach (early[k])
      expect_issue($sformatf("op %0d held by the first chain on slice %0d", k, slice), early[k],
                   u_scoreboard.wake_cycle(first[10]) + 2 + k);
    foreach (late[k])
      expect_issue($sformatf("op %0d held by the second chain on slice %0d", k, slice), late[k],
                   u_scoreboard.wake_cycle(second[19]) + 2 + k);
  endtask

  // P loses one select to the older O. C woke early from G, is squashed in
  // the cycle before P broadcasts and again in the cycle of the broadcast,
  // and must still catch it and issue two cycles after P.
  task automatic lost_select(int slice_g, int slice_p, int slice_c);
    int     g;
    int     o;
    int     p;
    int     c;
    longint start;
    g = op(slice_g, 1);
    o = op(slice_p, 1, g);
    p = op(slice_p, 1, g);
    c = op(slice_c, 1, p);
    send('{g, o, p, c});
    drain();

    start = u_scoreboard.dispatch_cycle(g);
    expect_issue("grandparent G", g, start + 5);
    expect_issue("older op O", o, start + 7);
    expect_issue("parent P", p, start + 8);
    expect_issue("consumer C", c, start + 10);
  endtask

  task automatic test_lost_select();
    lost_select(1, 4, 6);
    lost_select(7, 0, 3);
  endtask

  // Y (latency 3) is selected early on slice 3 and squashed in the cycle in
  // which the latency-4 op X on the same slice owns the lane. X's broadcast
  // must win, so its consumers issue exactly four cycles after X.
  task automatic test_squash();
    int     r;
    int     x;
    int     q;
    int     y;
    int     k1;
    int     k2;
    int     z;
    longint start;
    r  = op(0, 1);
    x  = op(3, 4);
    q  = op(5, 1, r);
    y  = op(3, 3, q);
    k1 = op(6, 1, x);
    k2 = op(7, 2, x, r);
    send('{r, x, q, y, k1, k2});
    z  = op(1, 1, y);
    send('{z});
    drain();

    start = u_scoreboard.dispatch_cycle(r);
    expect_dispatch("consumer Z", z, start + 1);
    expect_issue("R", r, start + 5);
    expect_issue("latency-4 op X", x, start + 5);
    expect_wake("latency-4 op X", x, start + 7);
    expect_issue("Q", q, start + 7);
    expect_issue("latency-3 op Y", y, start + 8);
    expect_issue("first consumer of X", k1, start + 9);
    expect_issue("second consumer of X", k2, start + 9);
    expect_issue("consumer of Y", z, start + 11);

    // Multi-cycle parents
    for (int s = 0; s < SLICES; s++)
      for (int latency = 2; latency <= 4; latency++)
        squash_multi_cycle(s, latency);
  endtask

  // P (latency 2 to 4) wakes early from H and is confirmed by G's broadcast.
  // C waits on P, and its grandparent tags name G in place of rule 6, so C is
  // speculatively ready in the two cycles after G broadcasts. Every select of
  // C in that window is squashed, also in the cycle of P's broadcast, which
  // carries cancel=1. C then wakes through the parent match and issues
  // exactly L cycles after P.
  task automatic squash_multi_cycle(int slice, int latency);
    int     h;
    int     g;
    int     p;
    int     c;
    longint start;
    string  what;
    h = op((slice + 1) % SLICES, 1);
    g = op((slice + 2) % SLICES, 1, h);
    p = op(slice, latency, g);
    c = op((slice + 3) % SLICES, 1, p, NO_OP, 1'b1, g);
    send('{h, g, p, c});
    drain();

    start = u_scoreboard.dispatch_cycle(h);
    what  = $sformatf("latency-%0d parent P on slice %0d", latency, slice);
    expect_issue("H", h, start + 5);
    expect_issue("G", g, start + 7);
    expect_issue(what, p, start + 8);
    expect_wake(what, p, start + 6 + latency);
    expect_issue({"early consumer of ", what}, c, start + 8 + latency);
  endtask

  // ===========================================================================
  // Tests: grandparents seen in flight
  // ===========================================================================

  // An op presented in cycle u has its grandparent tags matched at the
  // dispatch register against the lanes of cycles u-1 (second copy) and u
  // (first copy), and at its slice's write port against the lanes of cycles
  // u+1 and u+2. Each bit below stands for one such comparison: dispatch
  // lane, source, field, copy and broadcasting slice, or slice, write port,
  // source, field, cycle and broadcasting slice.
  bit dispatch_path [LANES][2][2][2][SLICES];
  bit write_path    [SLICES][2][2][2][2][SLICES];

  // Sighting cycles of a wave, u-1 to u+2
  localparam int SIGHTINGS = 4;
  localparam int PER_CYCLE = 6;

  typedef struct {
    int cycle_early;
    int cycle_late;
    int field_early;
    int slice_early;
    int slice_late;
  } sighting_t;

  function automatic int new_paths(int lane, int slice, int port, int source, sighting_t s);
    int found;
    found = 0;
    if (s.cycle_early < 2) begin
      // Rule 6 again at the dispatch register: the late tag fills both fields
      found += 3 * int'(!dispatch_path[lane][source][s.field_early][s.cycle_early][s.slice_early]);
      found += int'(!write_path[slice][port][source][0][s.cycle_late - 2][s.slice_late]);
      found += int'(!write_path[slice][port][source][1][s.cycle_late - 2][s.slice_late]);
    end else begin
      found += int'(!write_path[slice][port][source][s.field_early][s.cycle_early - 2][s.slice_early]);
      found += int'(!write_path[slice][port][source][1 - s.field_early][s.cycle_late - 2][s.slice_late]);
    end
    return found;
  endfunction

  function automatic void mark_paths(int lane, int slice, int port, int source, sighting_t s);
    if (s.cycle_early < 2) begin
      dispatch_path[lane][source][s.field_early][s.cycle_early][s.slice_early] = 1'b1;
      write_path[slice][port][source][0][s.cycle_late - 2][s.slice_late] = 1'b1;
      write_path[slice][port][source][1][s.cycle_late - 2][s.slice_late] = 1'b1;
    end else begin
      write_path[slice][port][source][s.field_early][s.cycle_early - 2][s.slice_early] = 1'b1;
      write_path[slice][port][source][1 - s.field_early][s.cycle_late - 2][s.slice_late] = 1'b1;
    end
  endfunction

  // Picks the two sightings of one source that reach the most comparisons
  // not yet made, preferring grandparent ops that the wave already has. The
  // later sighting decides the window: u+1 or u+2 for port 0, whose op is
  // selected in u+3, and u+2 for port 1, whose op loses u+3 to the older op
  // of port 0 and is selected in u+4.
  function automatic sighting_t pick_sightings(int lane, int slice, int port, int source,
                                               const ref int grand [SIGHTINGS][SLICES],
                                               const ref int used [SIGHTINGS]);
    sighting_t best;
    int        best_score;
    best_score = -SIGHTINGS;
    for (int late = port == 0 ? 2 : 3; late <= 3; late++)
      for (int early = 0; early <= late; early++)
        for (int field = 0; field < 2; field++)
          for (int slice_early = 0; slice_early < SLICES; slice_early++)
            for (int slice_late = 0; slice_late < SLICES; slice_late++) begin
              sighting_t s;
              int        added [SIGHTINGS];
              int        score;
              if (early == late && slice_early == slice_late)
                continue;
              added = '{default: 0};
              added[early] += int'(grand[early][slice_early] == NO_OP);
              added[late]  += int'(grand[late][slice_late] == NO_OP);
              if (used[early] + added[early] > PER_CYCLE || used[late] + added[late] > PER_CYCLE)
                continue;
              s = '{early, late, field, slice_early, slice_late};
              score = 4 * new_paths(lane, slice, port, source, s) - added[early] - added[late];
              if (score > best_score) begin
                best       = s;
                best_score = score;
              end
            end
    return best;
  endfunction

  // One wave, presented from cycle base: grandparent ops G (ready, so each
  // broadcasts four cycles after it is presented) for cycles u-1 to u+2,
  // parents P0 and P1 broadcasting in u+3 and P2 and P3 in u+4, and in cycle
  // u two consumers in each of three slices. The consumer of port 0 waits on
  // P0 and P1 and issues in u+5, the one of port 1 waits on P2 and P3 and
  // issues in u+6, each only if all four of its sightings are taken.
  function automatic void in_flight_wave(int base, int wave);
    int u;
    int grand [SIGHTINGS][SLICES];
    int used [SIGHTINGS];
    int parents [4];
    int targets [3];
    int order [LANES][2];
    int consumers [$];
    u = base + 5;
    foreach (grand[c, s])
      grand[c][s] = NO_OP;
    used = '{default: 0};

    for (int k = 0; k < 3; k++)
      targets[k] = (3 * wave + k) % SLICES;
    for (int k = 0; k < 4; k++) begin
      parents[k] = op((3 * wave + 3 + k % 2) % SLICES, 1);
      plan(u - 1, parents[k]);
      plan_issue(parents[k], u + 4 + k / 2, "parent");
    end

    // Dispatch lanes: port 0 ahead of port 1 of the same slice
    for (int q = 0; q < LANES; q++)
      if (wave % 2 == 0)
        order[q] = '{(q / 2 + wave / 2) % 3, q % 2};
      else
        order[q] = '{(q % 3 + wave / 2) % 3, q / 3};

    for (int q = 0; q < LANES; q++) begin
      int        slice;
      int        port;
      int        consumer;
      sighting_t picked [2];
      slice = targets[order[q][0]];
      port  = order[q][1];
      for (int n = 0; n < 2; n++) begin
        picked[n] = pick_sightings(q, slice, port, n, grand, used);
        mark_paths(q, slice, port, n, picked[n]);
        if (grand[picked[n].cycle_early][picked[n].slice_early] == NO_OP) begin
          grand[picked[n].cycle_early][picked[n].slice_early] = op(picked[n].slice_early, 1);
          used[picked[n].cycle_early]++;
        end
        if (grand[picked[n].cycle_late][picked[n].slice_late] == NO_OP) begin
          grand[picked[n].cycle_late][picked[n].slice_late] = op(picked[n].slice_late, 1);
          used[picked[n].cycle_late]++;
        end
      end
      consumer = op(slice, 1, parents[2 * port], parents[2 * port + 1]);
      for (int n = 0; n < 2; n++) begin
        int early;
        int late;
        early = grand[picked[n].cycle_early][picked[n].slice_early];
        late  = grand[picked[n].cycle_late][picked[n].slice_late];
        if (picked[n].field_early == 0)
          grandparents(consumer, n, early, late);
        else
          grandparents(consumer, n, late, early);
      end
      consumers.push_back(consumer);
      plan_issue(consumer, u + 5 + port, $sformatf("consumer of port %0d on slice %0d", port, slice));
    end

    foreach (grand[c, s])
      if (grand[c][s] != NO_OP) begin
        plan(base + c, grand[c][s]);
        plan_issue(grand[c][s], u + c, "grandparent");
      end
    foreach (consumers[k])
      plan(u, consumers[k]);
  endfunction

  // Waves eight cycles apart until every comparison has been made
  task automatic test_in_flight();
    localparam int MAX_WAVES = 160;
    int waves;
    int dispatch_total;
    int write_total;
    foreach (dispatch_path[a, b, c, d, e])
      dispatch_path[a][b][c][d][e] = 1'b0;
    foreach (write_path[a, b, c, d, e, f])
      write_path[a][b][c][d][e][f] = 1'b0;
    plan_clear();
    waves = 0;
    do begin
      in_flight_wave(8 * waves, waves);
      waves++;
      dispatch_total = 0;
      write_total    = 0;
      foreach (dispatch_path[a, b, c, d, e])
        dispatch_total += int'(dispatch_path[a][b][c][d][e]);
      foreach (write_path[a, b, c, d, e, f])
        write_total += int'(write_path[a][b][c][d][e][f]);
    end while ((dispatch_total < LANES * 64 || write_total < SLICES * 128) && waves < MAX_WAVES);
    $display("isq_tb: in-flight sweep of %0d waves reaches %0d dispatch and %0d write-port comparisons", waves,
             dispatch_total, write_total);
    if (dispatch_total < LANES * 64 || write_total < SLICES * 128)
      fail("the in-flight sweep leaves comparisons untested");
    plan_send();
    drain();
    plan_check("in-flight sweep");
  endtask

  // ===========================================================================
  // Tests: every entry through both write ports
  // ===========================================================================

  // Grandparent ops of one step, broadcasting in cycles u to u+3
  localparam int STEP_SIGHTINGS = 4;

  // An op X presented in cycle u is written into entry k of its slice, where
  // its grandparent sightings in flight decide the cycle of its window. Four
  // variants, named by the window state each source takes from its write
  // port, with the grandparent ops G0 to G3 broadcasting in u to u+3:
  //   0: source 0 early_second, source 1 early_first, selected in u+3
  //   1: source 0 early_first, source 1 early_second, selected in u+3
  //   2: source 0 seen_a, source 1 seen_b, both completed by G3 in u+3 and
  //      selected in u+4
  //   3: source 0 seen_b, source 1 seen_a, selected in u+4
  // A sighting in u reaches the dispatch register, which then repeats the
  // other field.
  function automatic void name_step(int id, int variant, int grand [STEP_SIGHTINGS]);
    case (variant)
      0: begin
        grandparents(id, 0, grand[0], grand[1]);
        grandparents(id, 1, grand[1], grand[2]);
      end
      1: begin
        grandparents(id, 0, grand[1], grand[2]);
        grandparents(id, 1, grand[1], grand[0]);
      end
      2: begin
        grandparents(id, 0, grand[1], grand[3]);
        grandparents(id, 1, grand[3], grand[2]);
      end
      default: begin
        grandparents(id, 0, grand[3], grand[2]);
        grandparents(id, 1, grand[1], grand[3]);
      end
    endcase
  endfunction

  // A gate chain of latency-4 ops on two slices holds ops parked in the
  // target slices, which fill their entries one step at a time. On port 0
  // the op X of a step goes to the lowest free entry, above the parked ops,
  // and its slice's next parked op follows it there once X has issued. On
  // port 1, X is the second op of its slice in its cycle and goes to the
  // highest free entry, below the parked ops. The first op C of the pair
  // waits on X's parent and so requests only after X, and the parked op
  // goes in behind X paired with a ready op R. X issues two cycles after its
  // select, which its window alone makes early. When the gate broadcasts,
  // the parked ops of each slice all become ready in one cycle and must
  // issue one per cycle in age order, which checks every pair of entries
  // in the age matrix, lower entries older on port 0 and higher on port 1.
  task automatic entry_sweep(int port, int targets [$], int gate_a, int gate_b, int helpers [3],
                             int variant_base);
    localparam int LINKS = 40;
    int    links [$];
    int    gate;
    int    gate_wake;
    int    parked [SLICES][$];
    int    u;
    int    last_park;
    string what;
    what = $sformatf("entry sweep on port %0d of slices %p, variant %0d", port, targets, variant_base);
    plan_clear();

    // Gate: link i is selected in cycle 3+4i and broadcasts in 6+4i
    for (int i = 0; i < LINKS; i++) begin
      links.push_back(op(i % 2 ? gate_b : gate_a, 4, i == 0 ? NO_OP : links[i - 1]));
      plan(i / 2, links[i]);
      plan_issue(links[i], 5 + 4 * i, "gate link");
    end
    gate      = links[LINKS - 1];
    gate_wake = 6 + 4 * (LINKS - 1);

    u = LINKS / 2 + 1;
    last_park = 0;
    for (int step = 0; step < (port == 0 ? ENTRIES : ENTRIES - 1); step++) begin
      int variant;
      int selected;
      int grand [STEP_SIGHTINGS];
      int parent;
      int park_at;
      variant = (variant_base + step) % 4;

      // Room for X, and on port 1 for C, with no ready op left below X
      // near the bottom of the slice
      u = plan_credit(targets, port + 1, u);
      if (port == 1 && step >= ENTRIES - 4)
        u = plan_credit(targets, ENTRIES - step, u);
      selected = u + (variant < 2 ? 3 : 4);

      foreach (grand[k]) begin
        grand[k] = op(helpers[(u + k) % 2], 1);
        plan(u + k - 4, grand[k]);
        plan_issue(grand[k], u + k + 1, "grandparent");
      end
      parent = op(helpers[2], 1);
      plan(selected - 4, parent);
      plan_issue(parent, selected + 1, "parent");

      foreach (targets[t]) begin
        int x;
        if (port == 1) begin
          int c;
          c = op(targets[t], 1, parent);
          plan(u, c);
          plan_issue(c, selected + 3, "op C behind X");
        end
        x = op(targets[t], 1, parent, parent);
        name_step(x, variant, grand);
        plan(u, x);
        plan_issue(x, selected + 2, $sformatf("op X in entry %0d of slice %0d, variant %0d",
                                              port == 0 ? step : ENTRIES - 1 - step, targets[t], variant));
      end

      // Parked ops go in once X has left its entry
      park_at = plan_credit(targets, port + 1, selected);
      foreach (targets[t]) begin
        int parked_op;
        if (port == 1) begin
          int r;
          r = op(targets[t], 1, NO_OP, NO_OP, 1'b0);
          plan(park_at, r);
          plan_issue(r, park_at + 5, "ready op R");
        end
        parked_op = step % 2 ? op(targets[t], 1, NO_OP, gate) : op(targets[t], 1, gate);
        plan(park_at, parked_op);
        parked[targets[t]].push_back(parked_op);
      end
      last_park = park_at;
      u = park_at + 1;
    end

    if (last_park + 3 > gate_wake)
      fail($sformatf("%s: the gate broadcasts before the last parked op is written", what));
    foreach (targets[t])
      foreach (parked[targets[t]][m])
        plan_issue(parked[targets[t]][m], gate_wake + 3 + m,
                   $sformatf("parked op %0d of slice %0d", m, targets[t]));

    plan_send();
    drain();
    plan_check(what);
  endtask

  // Three target slices on port 0 and two on port 1, each with the gate on
  // two of the others and its grandparents and parents on three more. Each
  // entry takes every variant.
  task automatic test_entries(int port);
    int groups = port == 0 ? 3 : 4;
    for (int g = 0; g < groups; g++)
      for (int variant_base = 0; variant_base < 4; variant_base++) begin
        int targets [$];
        int others [$];
        int helpers [3];
        for (int k = 0; k < SLICES; k++) begin
          int slice;
          slice = (g * (port == 0 ? 3 : 2) + k) % SLICES;
          if (k < (port == 0 ? 3 : 2) && (port == 1 || g < 2 || k < 2))
            targets.push_back(slice);
          else
            others.push_back(slice);
        end
        helpers = '{others[0], others[1], others[2]};
        entry_sweep(port, targets, others[3], others[4], helpers, variant_base);
      end
  endtask

  // ===========================================================================
  // Tests: grandparents seen in every entry
  // ===========================================================================

  // Dest tags of a lattice run, one per op and all different
  function automatic int lattice_tag(int index, int polarity);
    return ((index * 73 + 29) % 256) ^ (polarity ? 8'hFF : 8'h00);
  endfunction

  // Slice of the grandparent named by field (source, field) of the op in
  // layer k of slice s, with slice gate left out
  function automatic int lattice_lane(int s, int k, int source, int field, int gate, int polarity);
    int lane;
    lane = (s + 1 + k + 2 * source + field + gate + polarity) % SLICES;
    return lane == gate ? (gate + 4) % SLICES : lane;
  endfunction

  // Every slice but the gate's is filled in order with 24 layers of
  // single-cycle ops, so that layer k is written into entry k of each. A
  // chain of latency-4 ops on the gate slice holds layer 0. Layer k waits on
  // two ops of layer k-1, and for k of 2 and more its four grandparent fields
  // name ops of layer k-2 on four slices. When the gate broadcasts, layer k
  // issues in every slice k cycles after layer 0: every link has its window
  // opened in its entry by the four grandparent broadcasts of the cycle before
  // its parents broadcast. Over the gate slices and both polarities, each
  // grandparent comparator of entries 2 to 23 meets every lane, and on three
  // lanes in four a tag and its complement.
  task automatic lattice(int gate, int polarity);
    localparam int LINKS = 9;
    int    lanes [$];
    int    links [$];
    int    layers [SLICES][ENTRIES];
    int    gate_wake;
    string what;
    what = $sformatf("lattice with its gate on slice %0d, polarity %0d", gate, polarity);
    plan_clear();
    for (int s = 0; s < SLICES; s++)
      if (s != gate)
        lanes.push_back(s);

    // Gate: link j is selected in 3+4j and broadcasts in 6+4j
    for (int j = 0; j < LINKS; j++) begin
      int at [LINKS] = '{0, 0, 1, 1, 2, 3, 4, 5, 6};
      links.push_back(op(gate, 4, j == 0 ? NO_OP : links[j - 1]));
      u_rename.ask_tag(links[j], lattice_tag(SLICES * ENTRIES + j, polarity));
      plan(at[j], links[j]);
      plan_issue(links[j], 5 + 4 * j, "gate link");
    end
    gate_wake = 6 + 4 * (LINKS - 1);

    // Layers, six ops a cycle, each slice at most one
    for (int k = 0; k < ENTRIES; k++)
      foreach (lanes[i]) begin
        int s;
        int id;
        s = lanes[i];
        if (k == 0)
          id = op(s, 1, links[LINKS - 1], links[LINKS - 1]);
        else
          id = op(s, 1, layers[lanes[(i + 1 + k) % lanes.size()]][k - 1],
                  layers[lanes[(i + 3 + 2 * k) % lanes.size()]][k - 1]);
        if (k >= 2)
          for (int n = 0; n < 2; n++)
            grandparents(id, n, layers[lattice_lane(s, k, n, 0, gate, polarity)][k - 2],
                         layers[lattice_lane(s, k, n, 1, gate, polarity)][k - 2]);
        u_rename.ask_tag(id, lattice_tag(s * ENTRIES + k, polarity));
        layers[s][k] = id;
        plan(LINKS - 2 + (k * lanes.size() + i) / LANES, id);
        plan_issue(id, gate_wake + 3 + k, $sformatf("layer %0d of slice %0d", k, s));
      end

    plan_send();
    drain();
    plan_check(what);
  endtask

  task automatic test_lattice();
    for (int polarity = 0; polarity < 2; polarity++)
      for (int gate = 0; gate < SLICES; gate++)
        lattice(gate, polarity);
  endtask

  // ===========================================================================
  // Tests: lane cycles
  // ===========================================================================

  // O waits on the latency-4 op P while a stream of ready latency-4 ops goes
  // to O's slice behind it. O is selected as soon as it is ready, and its
  // broadcast moves by two cycles past the lane cycles of the stream.
  task automatic lane_stream();
    int     p;
    int     o;
    int     n;
    int     stream [$];
    longint start;
    p = op(2, 4);
    o = op(0, 1, p);
    send('{p, o});
    for (int k = 1; k <= 12; k++) begin
      stream.push_back(op(0, 4));
      if (k == 1) begin
        n = op(3, 1, o);
        send('{stream[0], n});
      end else
        send('{stream[k - 1]});
    end
    drain();

    start = u_scoreboard.dispatch_cycle(p);
    expect_issue("latency-4 parent P", p, start + 5);
    expect_issue("single-cycle op O", o, start + 9);
    expect_wake("single-cycle op O", o, start + 11);
    expect_issue("consumer of O", n, start + 13);
    foreach (stream[k]) begin
      string what;
      what = $sformatf("stream op %0d", k + 1);
      expect_dispatch(what, stream[k], start + k + 1);
      expect_issue(what, stream[k], k + 1 < 4 ? start + k + 6 : start + k + 7);
      expect_wake(what, stream[k], u_scoreboard.issue_cycle(stream[k]) + 2);
    end
  endtask

  // Latencies 4, 4, 1 repeating on one slice: one issue per cycle, and every
  // single-cycle broadcast moves by two cycles.
  task automatic lane_mix();
    int     consumers_at [7] = '{0, 1, 2, 3, 5, 6, 7};
    int     latencies [3]    = '{4, 4, 1};
    int     mixed [$];
    int     consumers [$];
    longint start;
    for (int k = 0; k < 12; k++) begin
      mixed.push_back(op(4, latencies[k % 3]));
      consumers.push_back(op(consumers_at[k % 7], 1, mixed[k]));
      send('{mixed[k], consumers[k]});
    end
    drain();

    start = u_scoreboard.dispatch_cycle(mixed[0]);
    foreach (mixed[k]) begin
      string what;
      what = $sformatf("mixed op %0d (latency %0d)", k, latencies[k % 3]);
      expect_dispatch(what, mixed[k], start + k);
      expect_issue(what, mixed[k], start + k + 5);
      expect_wake(what, mixed[k], start + k + 7);
      expect_issue({"consumer of ", what}, consumers[k], start + k + 9);
    end
  endtask

  // P wakes early from H and its broadcast moves one cycle, behind the
  // latency-4 op B of its slice. C is selected early in that cycle, and the
  // moved single-cycle broadcast still confirms it, so C issues two cycles
  // after P.
  task automatic lane_moved_confirm(int slice);
    int     h;
    int     g;
    int     p;
    int     c;
    int     b;
    longint start;
    h = op((slice + 1) % SLICES, 1);
    g = op((slice + 2) % SLICES, 1, h);
    p = op(slice, 1, g);
    c = op((slice + 3) % SLICES, 1, p);
    send('{h, g, p, c});
    b = op(slice, 4);
    send('{b});
    drain();

    start = u_scoreboard.dispatch_cycle(h);
    expect_dispatch("latency-4 op B", b, start + 1);
    expect_issue("H", h, start + 5);
    expect_issue("latency-4 op B", b, start + 6);
    expect_issue("G", g, start + 7);
    expect_issue("early parent P", p, start + 8);
    expect_wake("early parent P", p, start + 9);
    expect_issue("consumer C", c, start + 10);
  endtask

  // A and B (latency 4) own the next two lane cycles of the slice when the
  // single-cycle op O is selected, so O's broadcast moves by two cycles. C
  // waits on O, and its grandparent tags name B, which opens C's early window
  // on the cycle of O's moved broadcast. That broadcast keeps cancel=0 and
  // must confirm C, which issues three cycles after O.
  task automatic lane_moved_twice(int slice);
    int     a;
    int     b;
    int     o;
    int     c;
    longint start;
    string  what;
    a = op(slice, 4);
    b = op(slice, 4);
    send('{a, b});
    o = op(slice, 1);
    c = op((slice + 3) % SLICES, 1, o, NO_OP, 1'b1, b);
    send('{o, c});
    drain();

    start = u_scoreboard.dispatch_cycle(a);
    what  = $sformatf("single-cycle op O on slice %0d", slice);
    expect_dispatch(what, o, start + 1);
    expect_issue("latency-4 op A", a, start + 5);
    expect_issue("latency-4 op B", b, start + 6);
    expect_wake("latency-4 op B", b, start + 8);
    expect_issue(what, o, start + 7);
    expect_wake(what, o, start + 9);
    expect_issue({"early consumer of ", what}, c, start + 10);
  endtask

  task automatic test_lanes();
    lane_stream();
    lane_mix();
    for (int s = 0; s < SLICES; s++) begin
      lane_moved_confirm(s);
      lane_moved_twice(s);
    end
  endtask

  // ===========================================================================
  // Tests: load
  // ===========================================================================

  // Six ready ops every cycle from the first cycle in which credits allow,
  // with the rate rule kept by rename.
  task automatic test_storm();
    localparam int WARMUP = 64;
    localparam int WINDOW = 2100;
    longint  first;
    longint  window_start;
    realtime start_ns;
    realtime end_ns;
    real     ops_per_cycle;

    u_rename.start_generator(u_rename.GEN_STORM, LANES * (WARMUP + WINDOW + 40));
    start_up();
    first = u_scoreboard.release_edge + 4;
    window_start = first + WARMUP;
    u_scoreboard.window_start = window_start;
    u_scoreboard.window_end   = window_start + WINDOW;
    while (cycle != window_start - 1)
      @(posedge clk);
    #0.001 start_ns = $realtime;
    while (cycle != window_start + WINDOW - 1)
      @(posedge clk);
    #0.001 end_ns = $realtime;
    drain();

    expect_dispatch("first storm op", 0, first);
    ops_per_cycle = real'(u_scoreboard.window_issues) / real'(WINDOW);
    $display("FIGURE ops_per_cycle %0.4f", ops_per_cycle);
    $display("FIGURE issue_latency %0d", u_scoreboard.max_ready_latency);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
    if (u_scoreboard.window_dispatches != LANES * WINDOW)
      fail($sformatf("storm dispatched %0d ops in a window of %0d cycles", u_scoreboard.window_dispatches, WINDOW));
    if (ops_per_cycle < 5.99)
      fail($sformatf("storm issued %0.4f ops per cycle", ops_per_cycle));
    if (u_scoreboard.max_ready_latency > 7)
      fail($sformatf("a ready op waited %0d cycles", u_scoreboard.max_ready_latency));
  endtask

  // Random traffic of every latency and dependency, with early wakeup off for
  // two of the eight phases. CTRL changes only while the block is idle, so
  // that the model follows every cycle. Odd phases draw sources from the last
  // few producers only, which builds deep dependency trees that fill the
  // slices and free their entries out of order.
  task automatic test_random(int unsigned seed);
    u_rename.seed(seed);
    rng = seed;
    for (int phase = 0; phase < 8; phase++) begin
      u_rename.dependency_pct = phase % 2 ? 90 : 20 + int'(random_below(rng, 75));
      u_rename.recent_limit   = phase % 2 ? 2 + int'(random_below(rng, 4)) : 24;
      u_rename.dest_vld_pct   = 60 + int'(random_below(rng, 41));
      u_rename.lane_pct       = 30 + int'(random_below(rng, 71));
      u_rename.start_generator(u_rename.GEN_RANDOM, 2500);
      while (u_rename.busy())
        @(posedge clk);
      if (phase == 3 || phase == 5) begin
        drain();
        set_ctrl(phase == 3 ? COUNT_EN : EARLY_EN);
      end
    end
    drain();
    $display("isq_tb: at most %0d ops waiting in one slice", u_scoreboard.max_occupancy);
  endtask

  // ===========================================================================
  // Tests: counters
  // ===========================================================================

  task automatic read_counters(output logic [31:0] values [6]);
    for (int k = 0; k < 6; k++)
      read_reg(ADDR_CYCLES + 12'(4 * k), values[k]);
  endtask

  task automatic test_counters();
    logic [31:0] counts [6];
    logic [31:0] again [6];
    logic [31:0] value;
    longint      dispatched;
    longint      issued;
    longint      broadcasts;
    longint      busy;
    longint      enabled_at;
    longint      stopped_at;
    longint      span;

    // Reset values
    read_counters(counts);
    foreach (counts[k])
      if (counts[k] != 0)
        fail($sformatf("counter %03h reads %0d after reset with COUNT_EN at 0", ADDR_CYCLES + 12'(4 * k), counts[k]));

    // Counting window with known events: random traffic without early
    // wakeup, then one chain (one squash) and one lost select (two squashes).
    dispatched = u_scoreboard.dispatched_total;
    issued     = u_scoreboard.issued_total;
    broadcasts = u_scoreboard.broadcast_total;
    busy       = u_scoreboard.busy_cycles;
    write_reg(ADDR_CTRL, COUNT_EN);
    enabled_at = cycle;
    clocks(5);
    u_rename.start_generator(u_rename.GEN_RANDOM, 300);
    drain();
    set_ctrl(COUNT_EN | EARLY_EN);
    chain('{0, 1, 2, 3, 4, 5, 6, 7}, 6, 1'b1);
    lost_select(1, 4, 6);
    write_reg(ADDR_CTRL, EARLY_EN);
    stopped_at = cycle;
    clocks(5);

    read_counters(counts);
    span = stopped_at - enabled_at;
    if (counts[0] < span - 4 || counts[0] > span + 4)
      fail($sformatf("CYCLES reads %0d for a window of about %0d cycles", counts[0], span));
    if (counts[1] != u_scoreboard.dispatched_total - dispatched)
      fail($sformatf("DISPATCHED reads %0d, bench counted %0d", counts[1], u_scoreboard.dispatched_total - dispatched));
    if (counts[2] != u_scoreboard.issued_total - issued)
      fail($sformatf("ISSUED reads %0d, bench counted %0d", counts[2], u_scoreboard.issued_total - issued));
    if (counts[3] != u_scoreboard.broadcast_total - broadcasts)
      fail($sformatf("BROADCASTS reads %0d, bench counted %0d", counts[3], u_scoreboard.broadcast_total - broadcasts));
    if (counts[4] != 3)
      fail($sformatf("CANCELS reads %0d, expected 3", counts[4]));
    if (counts[5] != counts[0] - (u_scoreboard.busy_cycles - busy))
      fail($sformatf("IDLE_CYCLES reads %0d, expected CYCLES less %0d busy cycles", counts[5],
                     u_scoreboard.busy_cycles - busy));

    // Held while COUNT_EN is 0, and writes to counters are ignored
    for (int k = 0; k < 6; k++)
      write_reg(ADDR_CYCLES + 12'(4 * k), 32'hFFFF_FFFF);
    clocks(20);
    read_counters(again);
    foreach (counts[k])
      if (again[k] != counts[k])
        fail($sformatf("counter %03h moved from %0d to %0d with COUNT_EN at 0", ADDR_CYCLES + 12'(4 * k),
                       counts[k], again[k]));

    // Clear, read right behind the write
    begin
      ahb_transfer_t transfers [$];
      set_ctrl(COUNT_EN | EARLY_EN);
      clocks(40);
      transfers.push_back(transfer(1'b1, ADDR_CTRL, COUNT_EN | COUNT_CLEAR | EARLY_EN));
      transfers.push_back(transfer(1'b0, ADDR_CYCLES));
      transfers.push_back(transfer(1'b0, ADDR_IDLE_CYCLES));
      transfers.push_back(transfer(1'b1, ADDR_CTRL, COUNT_EN | EARLY_EN));
      transfers.push_back(transfer(1'b0, ADDR_CYCLES));
      @(posedge hclk);
      u_master.run(transfers);
      if (transfers[1].rdata != 0 || transfers[2].rdata != 0)
        fail($sformatf("reads behind a write of COUNT_CLEAR return %0d and %0d", transfers[1].rdata, transfers[2].rdata));
      if (transfers[4].rdata == 0 || transfers[4].rdata > 3 + (transfers[4].waits + 2) * 3)
        fail($sformatf("CYCLES reads %0d right after COUNT_CLEAR was released", transfers[4].rdata));
    end

    // Clear wins over enable
    set_ctrl(COUNT_EN | COUNT_CLEAR);
    clocks(20);
    read_counters(counts);
    foreach (counts[k])
      if (counts[k] != 0)
        fail($sformatf("counter %03h reads %0d while COUNT_CLEAR is 1", ADDR_CYCLES + 12'(4 * k), counts[k]));

    // Counting again
    set_ctrl(COUNT_EN);
    read_reg(ADDR_CYCLES, value);
    clocks(30);
    read_reg(ADDR_CYCLES, again[0]);
    if (again[0] < value + 30)
      fail($sformatf("CYCLES went from %0d to %0d over 30 cycles", value, again[0]));

    // Enable and clear dropped together, by a write and by a fabric reset.
    // CTRL never holds COUNT_EN at 1 with COUNT_CLEAR at 0, so no counter may
    // move.
    set_ctrl(COUNT_EN | COUNT_CLEAR | EARLY_EN);
    set_ctrl(EARLY_EN);
    clocks(20);
    read_counters(counts);
    foreach (counts[k])
      if (counts[k] != 0)
        fail($sformatf("counter %03h reads %0d after CTRL went from 7 to 1", ADDR_CYCLES + 12'(4 * k), counts[k]));

    set_ctrl(COUNT_EN | COUNT_CLEAR | EARLY_EN);
    fabric_reset(4);
    clocks(20);
    read_counters(counts);
    foreach (counts[k])
      if (counts[k] != 0)
        fail($sformatf("counter %03h reads %0d after a fabric reset with CTRL at 7", ADDR_CYCLES + 12'(4 * k),
                       counts[k]));

    // CTRL width and the other registers
    write_reg(ADDR_CTRL, 32'hFFFF_FFF8 | EARLY_EN);
    expect_reg(ADDR_CTRL, EARLY_EN);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(12'h00C, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_STATUS, {16'h0, 8'(ENTRIES), 8'h0});
    expect_reg(12'h00C, 0);
    expect_reg(12'h028, 0);
    expect_reg(12'h800, 0);
    expect_reg(12'hFFC, 0);
    expect_reg(ADDR_CTRL, EARLY_EN);
  endtask

  // ===========================================================================
  // Tests: resets and controls
  // ===========================================================================

  task automatic test_core_reset();
    logic [31:0] value;
    longint      dispatched;
    longint      broadcasts;
    longint      busy;
    logic [31:0] counts [6];

    // Counter read cut by a core reset
    set_ctrl(EARLY_EN | COUNT_EN);
    u_rename.start_generator(u_rename.GEN_RANDOM, 200);
    drain();
    begin
      ahb_transfer_t transfers [$];
      transfers.push_back(transfer(1'b0, ADDR_ISSUED));
      @(posedge hclk);
      fork
        u_master.run(transfers);
        #0.2 bench_rst_n = 1'b0;
      join
      if (!transfers[0].done || !transfers[0].error)
        fail("counter read cut by a core reset did not end with ERROR");
    end

    // Accesses during the core reset
    repeat (10) @(posedge hclk);
    expect_reg(ADDR_STATUS, {16'h0, 8'(ENTRIES), 8'h1});
    expect_reg(ADDR_CTRL, EARLY_EN | COUNT_EN);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_error(1'b1, ADDR_CYCLES);
    expect_error(1'b0, ADDR_DISPATCHED);
    expect_error(1'b0, ADDR_IDLE_CYCLES);
    @(posedge clk);
    #(period_ns * 0.4) bench_rst_n = 1'b1;
    clocks(4);

    // Counters restart from zero and the snapshot handshake is in step
    for (int k = 0; k < 20; k++) begin
      read_reg(ADDR_STATUS, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fail("STATUS.CORE_RESET stays 1 after the core reset");
    read_counters(counts);
    for (int k = 1; k < 5; k++)
      if (counts[k] != 0)
        fail($sformatf("counter %03h reads %0d after a core reset", ADDR_CYCLES + 12'(4 * k), counts[k]));
    if (counts[0] == 0)
      fail("CYCLES does not count after a core reset with COUNT_EN kept at 1");
    dispatched = u_scoreboard.dispatched_total;
    broadcasts = u_scoreboard.broadcast_total;
    busy       = u_scoreboard.busy_cycles;
    u_rename.start_generator(u_rename.GEN_RANDOM, 150);
    drain();
    set_ctrl(EARLY_EN);
    read_counters(counts);
    if (counts[1] != u_scoreboard.dispatched_total - dispatched || counts[2] != counts[1])
      fail($sformatf("DISPATCHED %0d and ISSUED %0d after a core reset, bench counted %0d", counts[1], counts[2],
                     u_scoreboard.dispatched_total - dispatched));
    if (counts[3] != u_scoreboard.broadcast_total - broadcasts)
      fail($sformatf("BROADCASTS reads %0d after a core reset, bench counted %0d", counts[3],
                     u_scoreboard.broadcast_total - broadcasts));
    if (counts[5] != counts[0] - (u_scoreboard.busy_cycles - busy))
      fail($sformatf("IDLE_CYCLES reads %0d, CYCLES %0d, busy cycles %0d", counts[5], counts[0],
                     u_scoreboard.busy_cycles - busy));

    // Core reset in mid-traffic, with junk offered while it lasts
    u_rename.start_generator(u_rename.GEN_RANDOM, 1500);
    clocks(150);
    core_reset(10, 1'b1);
    clocks(4);
    expect_cycle("first op after a core reset", "dispatched", u_scoreboard.first_after_reset,
                 u_scoreboard.release_edge + 4);
    clocks(60);
    core_reset(8, 1'b0);
    clocks(4);
    expect_cycle("first op after a core reset", "dispatched", u_scoreboard.first_after_reset,
                 u_scoreboard.release_edge + 4);
    drain();
    expect_reg(ADDR_CTRL, EARLY_EN);

    // Traffic in test mode
    test_mode_traffic();
  endtask

  // test_mode is a static pin, so it is changed only while the block is idle.
  // With scan_en at 0 the block must then work exactly as in function, its
  // core reset taken from rst_n through the bypass of the synchronizer and of
  // every slice's reset register.
  task automatic test_mode_traffic();
    drain();
    #(DRIVE_NS) test_mode = 1'b1;
    clocks(4);
    chain('{0, 1, 2, 3, 4, 5, 6, 7}, 6, 1'b1);
    u_rename.start_generator(u_rename.GEN_RANDOM, 400);
    drain();
    #(DRIVE_NS) test_mode = 1'b0;
    clocks(4);
  endtask

  task automatic test_fabric_reset();
    ahb_transfer_t transfers [$];
    logic [31:0]   value;
    logic [31:0]   again;
    longint        dispatched;
    longint        broadcasts;

    // A write attempted during the reset is dropped, reads in the first cycle
    // after it are served
    @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b0;
    @(posedge hclk);
    u_master.attempt_in_reset(ADDR_CTRL, COUNT_EN);
    repeat (2) @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
    transfers.push_back(transfer(1'b0, ADDR_CTRL));
    transfers.push_back(transfer(1'b0, ADDR_ID));
    u_master.run(transfers);
    if (!transfers[0].done || transfers[0].rdata != CTRL_RESET || transfers[1].rdata != ID_VALUE)
      fail($sformatf("first reads after a fabric reset return %08h and %08h", transfers[0].rdata, transfers[1].rdata));

    // Write and read-back in the first cycle after the reset
    transfers.delete();
    transfers.push_back(transfer(1'b1, ADDR_CTRL, COUNT_EN));
    transfers.push_back(transfer(1'b0, ADDR_CTRL));
    transfers.push_back(transfer(1'b0, ADDR_STATUS));
    fabric_reset(3);
    u_master.run(transfers);
    if (!transfers[1].done || transfers[1].rdata != COUNT_EN)
      fail($sformatf("CTRL reads %08h behind a write in the first cycle after a fabric reset", transfers[1].rdata));
    clocks(5);
    chain('{0, 1, 2, 3, 4, 5, 6, 7}, 6, 1'b0);

    // A counter read in the first cycle waits out the holdoff
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_CYCLES));
    fabric_reset(3);
    u_master.run(transfers);
    if (!transfers[0].done || transfers[0].error || transfers[0].waits < 7)
      fail($sformatf("counter read in the first cycle after a fabric reset: done %0b, error %0b, %0d waits",
                     transfers[0].done, transfers[0].error, transfers[0].waits));
    clocks(10);
    read_reg(ADDR_CYCLES, again);
    if (again != transfers[0].rdata)
      fail($sformatf("CYCLES moved from %0d to %0d after a fabric reset cleared COUNT_EN", transfers[0].rdata, again));

    // Fabric reset during a counter read. BROADCASTS and DISPATCHED differ, so
    // a stale snapshot is seen.
    set_ctrl(EARLY_EN | COUNT_CLEAR);
    set_ctrl(EARLY_EN | COUNT_EN);
    dispatched = u_scoreboard.dispatched_total;
    broadcasts = u_scoreboard.broadcast_total;
    u_rename.dest_vld_pct = 50;
    u_rename.start_generator(u_rename.GEN_RANDOM, 200);
    drain();
    set_ctrl(EARLY_EN);
    dispatched = u_scoreboard.dispatched_total - dispatched;
    broadcasts = u_scoreboard.broadcast_total - broadcasts;
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_BROADCASTS));
    @(posedge hclk);
    fork
      u_master.run(transfers);
      begin
        repeat (3) @(posedge hclk);
        #(DRIVE_NS) hresetn = 1'b0;
        repeat (3) @(posedge hclk);
      end
    join
    #(DRIVE_NS) hresetn = 1'b1;
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_DISPATCHED));
    transfers.push_back(transfer(1'b0, ADDR_BROADCASTS));
    transfers.push_back(transfer(1'b0, ADDR_ISSUED));
    u_master.run(transfers);
    if (transfers[0].rdata != dispatched || transfers[1].rdata != broadcasts || transfers[2].rdata != dispatched)
      fail($sformatf("after a fabric reset cut a read, DISPATCHED, BROADCASTS, ISSUED read %0d, %0d, %0d, expected %0d, %0d, %0d",
                     transfers[0].rdata, transfers[1].rdata, transfers[2].rdata, dispatched, broadcasts, dispatched));
    if (transfers[0].waits < 7)
      fail($sformatf("counter read after a fabric reset waited only %0d cycles", transfers[0].waits));

    // A fabric reset of one hclk edge, taken after the request has risen, so
    // that the core's acknowledge of the cut read is still in flight when the
    // next read starts.
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_BROADCASTS));
    @(posedge hclk);
    fork
      u_master.run(transfers);
      begin
        repeat (2) @(posedge hclk);
        #(DRIVE_NS) hresetn = 1'b0;
        @(posedge hclk);
        #(DRIVE_NS) hresetn = 1'b1;
      end
    join
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_DISPATCHED));
    transfers.push_back(transfer(1'b0, ADDR_BROADCASTS));
    u_master.run(transfers);
    if (transfers[0].rdata != dispatched || transfers[1].rdata != broadcasts)
      fail($sformatf("after a one-cycle fabric reset cut a read, DISPATCHED, BROADCASTS read %0d, %0d, expected %0d, %0d",
                     transfers[0].rdata, transfers[1].rdata, dispatched, broadcasts));

    // A fabric reset asserted in the middle of a cycle, as AHB-Lite allows,
    // within the data phase of a CTRL write. The write is lost, and a read in
    // the first cycle after the release returns the reset value.
    set_ctrl(EARLY_EN | COUNT_EN);
    transfers.delete();
    transfers.push_back(transfer(1'b1, ADDR_CTRL, 0));
    transfers.push_back(transfer(1'b0, ADDR_ID));
    reset_in_data_phase(transfers, 2);
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_CTRL));
    transfers.push_back(transfer(1'b0, ADDR_ID));
    u_master.run(transfers);
    if (!transfers[0].done || transfers[0].rdata != CTRL_RESET || transfers[1].rdata != ID_VALUE)
      fail($sformatf("reads in the first cycle after a reset cut a write return %08h and %08h",
                     transfers[0].rdata, transfers[1].rdata));

    // The same within the data phase of a read
    transfers.delete();
    transfers.push_back(transfer(1'b0, ADDR_ID));
    transfers.push_back(transfer(1'b0, ADDR_CTRL));
    reset_in_data_phase(transfers, 1);
    transfers.delete();
    transfers.push_back(transfer(1'b1, ADDR_CTRL, COUNT_EN));
    transfers.push_back(transfer(1'b0, ADDR_CTRL));
    u_master.run(transfers);
    if (!transfers[1].done || transfers[1].rdata != COUNT_EN)
      fail($sformatf("CTRL reads %08h behind a write in the first cycle after a reset cut a read",
                     transfers[1].rdata));

    // Fabric reset in mid-traffic
    set_ctrl(COUNT_EN);
    u_rename.dest_vld_pct = 85;
    u_rename.start_generator(u_rename.GEN_RANDOM, 500);
    clocks(120);
    fabric_reset(4);
    drain();
    expect_reg(ADDR_CTRL, CTRL_RESET);
    chain('{3, 4, 5, 6, 7, 0, 1, 2}, 6, 1'b1);
  endtask

  // CTRL survives a core reset and the core follows it again; a fabric reset
  // returns the core to the reset value. Early wakeup shows in chain timing,
  // COUNT_EN in whether CYCLES moves.
  task automatic test_ctrl();
    int          across [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [31:0] first;
    logic [31:0] second;

    set_ctrl(COUNT_EN);
    expect_reg(ADDR_CTRL, COUNT_EN);
    chain(across, 6, 1'b0);

    core_reset(10, 1'b0);
    expect_reg(ADDR_CTRL, COUNT_EN);
    chain(across, 6, 1'b0);
    read_reg(ADDR_CYCLES, first);
    clocks(20);
    read_reg(ADDR_CYCLES, second);
    if (second < first + 20)
      fail($sformatf("CYCLES went from %0d to %0d after a core reset with COUNT_EN at 1", first, second));

    fabric_reset(4);
    clocks(5);
    expect_reg(ADDR_CTRL, CTRL_RESET);
    chain(across, 6, 1'b1);
    read_reg(ADDR_CYCLES, first);
    clocks(20);
    read_reg(ADDR_CYCLES, second);
    if (second != first)
      fail($sformatf("CYCLES went from %0d to %0d after a fabric reset", first, second));

    set_ctrl(0);
    chain(across, 6, 1'b0);
    set_ctrl(EARLY_EN);
    chain(across, 6, 1'b1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string       test;
    int unsigned seed;
    real         watchdog_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "storm";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_ns = test == "random" ? 40000.0 : 8000.0;
    $display("isq_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    if (test == "traces") begin
      trace_mode = 1'b1;
      fork
        u_player.play();
        begin
          repeat (3) @(posedge hclk);
          #(DRIVE_NS) hresetn = 1'b1;
        end
      join
      finish_run();
    end

    if (test != "storm")
      start_up();

    case (test)
      "storm":        test_storm();
      "chain":        begin test_chain(); test_in_flight(); end
      "rate":         test_rate();
      "lost_select":  begin test_lost_select(); test_entries(1); end
      "squash":       begin test_squash(); test_entries(0); end
      "lanes":        begin test_lanes(); test_lattice(); end
      "random":       test_random(seed);
      "counters":     test_counters();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ctrl":         test_ctrl();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    drain();
    finish_run();
  end

endmodule
