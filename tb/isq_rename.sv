// =============================================================================
// isq_rename.sv
// Rename model and dispatch driver
// =============================================================================

module isq_rename
  import isq_pkg::*;
  import isq_tb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLICES-1:0]               cred_return,
  input  logic [SLICES-1:0]               wake_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]    wake_tag,
  input  logic [SLICES-1:0]               iss_valid,
  input  logic [SLICES-1:0][ISS_OP_W-1:0] iss_op,
  output logic [LANES-1:0]                disp_valid,
  output logic [LANES-1:0][OP_W-1:0]      disp_op
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAGS = 1 << TAG_W;

  typedef enum int {GEN_NONE, GEN_STORM, GEN_RANDOM} generator_t;

  typedef struct {
    op_request_t      request;
    bit               sent;
    bit               issued;
    bit               woken;
    logic [TAG_W-1:0] dest;
    logic [TAG_W-1:0] src0;
    logic [TAG_W-1:0] src1;
    logic [TAG_W-1:0] gp0a;
    logic [TAG_W-1:0] gp0b;
    logic [TAG_W-1:0] gp1a;
    logic [TAG_W-1:0] gp1b;
    logic [1:0]       src_rdy;
  } rename_op_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  rename_op_t  ops [int];
  int          id_of_ctl [logic [CTL_W-1:0]];
  int          next_id = 0;
  int unsigned rng = 32'h2545_F491;

  int credits [SLICES];
  int excess  [SLICES];
  int sent_now [SLICES];

  bit pending  [TAGS];
  bit live     [TAGS];
  int refs     [TAGS];
  int producer [TAGS];
  int reserved [TAGS];

  int bundle_ids   [$];
  int bundle_sizes [$];

  generator_t generator     = GEN_NONE;
  int         generate_left = 0;
  int         dependency_pct = 40;
  int         dest_vld_pct   = 85;
  int         lane_pct       = 60;
  int         recent_limit   = 24;
  int         recent [$];

  bit junk = 1'b0;

  logic [LANES-1:0]           next_valid;
  logic [LANES-1:0][OP_W-1:0] next_lanes;

  initial begin
    disp_valid = '0;
    disp_op    = '0;
    clear_state();
  end

  // ---------------------------------------------------------------------------
  // Interface for tests
  // ---------------------------------------------------------------------------

  function automatic void seed(int unsigned value);
    rng = value ^ 32'h2545_F491;
    if (rng == 0)
      rng = 32'h1;
  endfunction

  function automatic int add_op(op_request_t request);
    rename_op_t op;
    op = '{default: '0};
    op.request = request;
    ops[next_id] = op;
    id_of_ctl[ctl_of(next_id)] = next_id;
    next_id++;
    return next_id - 1;
  endfunction

  // Directed cases name grandparent ops or a dest tag after creating an op
  // and before queueing it.
  function automatic void name_grandparents(int id, int source, int first, int second);
    if (source == 0) begin
      ops[id].request.grand0a = first;
      ops[id].request.grand0b = second;
    end else begin
      ops[id].request.grand1a = first;
      ops[id].request.grand1b = second;
    end
  endfunction

  // An asked tag is kept from random dests and available sources until the
  // op that asked for it is sent.
  function automatic void ask_tag(int id, int tag);
    ops[id].request.tag = tag;
    reserved[tag]++;
  endfunction

  // Ops of one bundle are presented together, in lane order, and bundles
  // queued back to back go out in consecutive cycles while credits last.
  function automatic void queue_bundle(int ids [$]);
    foreach (ids[k])
      bundle_ids.push_back(ids[k]);
    bundle_sizes.push_back(ids.size());
  endfunction

  function automatic void start_generator(generator_t kind, int count);
    generator     = kind;
    generate_left = count;
  endfunction

  function automatic bit busy();
    return bundle_sizes.size() != 0 || generator != GEN_NONE;
  endfunction

  function automatic int credits_of(int slice);
    return credits[slice];
  endfunction

  function automatic int excess_of(int slice);
    return excess[slice];
  endfunction

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  function automatic void clear_state();
    for (int s = 0; s < SLICES; s++) begin
      credits[s] = 0;
      excess[s]  = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      pending[t]  = 1'b0;
      live[t]     = 1'b0;
      refs[t]     = 0;
      producer[t] = NO_OP;
      reserved[t] = 0;
    end
    recent.delete();
  endfunction

  function automatic int allocate_tag();
    int start;
    start = int'(random_below(rng, TAGS));
    for (int k = 0; k < TAGS; k++) begin
      int tag;
      tag = (start + k) % TAGS;
      if (!live[tag] && !pending[tag] && refs[tag] == 0 && reserved[tag] == 0)
        return tag;
    end
    return -1;
  endfunction

  function automatic logic [TAG_W-1:0] available_tag(int avoid);
    int tag;
    do
      tag = int'(random_below(rng, TAGS));
    while (pending[tag] || tag == avoid || reserved[tag] != 0);
    return TAG_W'(tag);
  endfunction

  function automatic void try_free(int id);
    int tag;
    tag = int'(ops[id].dest);
    if (live[tag] && producer[tag] == id && ops[id].issued && (ops[id].woken || !ops[id].request.dest_vld))
      live[tag] = 1'b0;
  endfunction

  function automatic void release_sources(int id);
    refs[ops[id].src0]--;
    refs[ops[id].src1]--;
    refs[ops[id].gp0a]--;
    refs[ops[id].gp0b]--;
    refs[ops[id].gp1a]--;
    refs[ops[id].gp1b]--;
  endfunction

  // ---------------------------------------------------------------------------
  // Dispatch rules 4 and 6
  // ---------------------------------------------------------------------------

  // Early wakeup is disabled by repeating the parent tag when the parent is
  // multi-cycle, was sent with both sources available, or is available now.
  // Otherwise the still outstanding grandparents are named, one of them twice
  // if it is alone.
  function automatic void grandparents(int parent, logic [TAG_W-1:0] tag, bit ready,
                                       output logic [TAG_W-1:0] first,
                                       output logic [TAG_W-1:0] second);
    rename_op_t  op;
    logic [TAG_W-1:0] outstanding [$];
    first  = tag;
    second = tag;
    if (ready || parent == NO_OP)
      return;
    op = ops[parent];
    if (op.request.latency > 1 || op.src_rdy == 2'b11 || op.issued)
      return;
    if (!op.src_rdy[0] && pending[op.src0])
      outstanding.push_back(op.src0);
    if (!op.src_rdy[1] && pending[op.src1])
      outstanding.push_back(op.src1);
    if (outstanding.size() == 1) begin
      first  = outstanding[0];
      second = outstanding[0];
    end else if (outstanding.size() == 2) begin
      first  = outstanding[0];
      second = outstanding[1];
    end
  endfunction

  // Grandparent tags move only the cycle in which an op issues, so a directed
  // case may name any op sent with dest_vld, whatever rule 6 would give.
  function automatic void named_grandparent(int id, output logic [TAG_W-1:0] tag);
    if (!ops.exists(id) || !ops[id].sent || !ops[id].request.dest_vld) begin
      $display("BENCH FAIL: rename: op %0d is named as a grandparent but was not sent with dest_vld", id);
      $finish;
    end
    tag = ops[id].dest;
  endfunction

  function automatic void named_pair(int first, int second, inout logic [TAG_W-1:0] tag_a,
                                     inout logic [TAG_W-1:0] tag_b);
    if (first == NO_OP && second == NO_OP)
      return;
    named_grandparent(first, tag_a);
    named_grandparent(second, tag_b);
  endfunction

  function automatic int asked_tag(int tag);
    if (tag < 0 || tag >= TAGS || live[tag] || pending[tag] || refs[tag] != 0) begin
      $display("BENCH FAIL: rename: a directed op asks for tag %02h, which rule 5 does not free", tag);
      $finish;
    end
    return tag;
  endfunction

  function automatic void source_of(int parent, int dest,
                                    output logic [TAG_W-1:0] tag, output bit ready);
    if (parent == NO_OP) begin
      tag   = available_tag(dest);
      ready = 1'b1;
    end else begin
      if (!ops.exists(parent) || !ops[parent].sent || !ops[parent].request.dest_vld) begin
        $display("BENCH FAIL: rename: op %0d names op %0d, which was not sent with dest_vld", next_id, parent);
        $finish;
      end
      tag   = ops[parent].dest;
      ready = !pending[tag];
    end
  endfunction

  // Fills one lane with op id and spends its credit. Returns 0 when no tag
  // is free.
  function automatic bit fill_lane(int id, int lane);
    rename_op_t  op;
    int          dest;
    bit          ready0;
    bit          ready1;
    op   = ops[id];
    if (op.request.tag == NO_TAG)
      dest = allocate_tag();
    else begin
      reserved[op.request.tag]--;
      dest = asked_tag(op.request.tag);
    end
    if (dest < 0)
      return 1'b0;
    op.dest = TAG_W'(dest);
    source_of(op.request.source0, dest, op.src0, ready0);
    source_of(op.request.source1, dest, op.src1, ready1);
    op.src_rdy = {ready1, ready0};
    grandparents(op.request.source0, op.src0, ready0, op.gp0a, op.gp0b);
    grandparents(op.request.source1, op.src1, ready1, op.gp1a, op.gp1b);
    named_pair(op.request.grand0a, op.request.grand0b, op.gp0a, op.gp0b);
    named_pair(op.request.grand1a, op.request.grand1b, op.gp1a, op.gp1b);
    op.sent = 1'b1;
    ops[id] = op;

    refs[op.src0]++;
    refs[op.src1]++;
    refs[op.gp0a]++;
    refs[op.gp0b]++;
    refs[op.gp1a]++;
    refs[op.gp1b]++;
    live[dest]     = 1'b1;
    producer[dest] = id;
    if (op.request.dest_vld)
      pending[dest] = 1'b1;

    credits[op.request.slice]--;
    sent_now[op.request.slice]++;
    next_valid[lane] = 1'b1;
    next_lanes[lane] = {op.request.dest_vld, op.src_rdy, 2'(op.request.latency - 1),
                        3'(op.request.slice), op.gp1b, op.gp1a, op.gp0b, op.gp0a,
                        op.src1, op.src0, op.dest, ctl_of(id)};
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Credits and rate rule
  // ---------------------------------------------------------------------------

  // excess is the largest count minus length over the windows that end in
  // the last cycle, so an op more is allowed while it stays within two.
  function automatic bit may_send(int slice);
    return credits[slice] > 0 && sent_now[slice] < 2 && sent_now[slice] + excess[slice] < 3;
  endfunction

  function automatic int pick_slice();
    int start;
    start = int'(random_below(rng, SLICES));
    for (int k = 0; k < SLICES; k++)
      if (may_send((start + k) % SLICES))
        return (start + k) % SLICES;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Bundles and generators
  // ---------------------------------------------------------------------------

  function automatic void present_bundle();
    int need [SLICES];
    int count;
    count = bundle_sizes[0];
    for (int s = 0; s < SLICES; s++)
      need[s] = 0;
    for (int k = 0; k < count; k++)
      need[ops[bundle_ids[k]].request.slice]++;
    for (int s = 0; s < SLICES; s++)
      if (need[s] > credits[s])
        return;
    for (int s = 0; s < SLICES; s++)
      if (need[s] > 2 || need[s] + excess[s] > 3) begin
        $display("BENCH FAIL: rename: a directed bundle breaks the rate rule on slice %0d", s);
        $finish;
      end
    for (int k = 0; k < count; k++) begin
      if (!fill_lane(bundle_ids[0], k)) begin
        $display("BENCH FAIL: rename: no free tag for a directed op");
        $finish;
      end
      void'(bundle_ids.pop_front());
    end
    void'(bundle_sizes.pop_front());
  endfunction

  function automatic int pick_producer();
    while (recent.size() > recent_limit)
      void'(recent.pop_front());
    if (recent.size() == 0 || random_below(rng, 100) >= dependency_pct)
      return NO_OP;
    for (int k = 0; k < 4; k++) begin
      int id;
      id = recent[random_below(rng, recent.size())];
      if (live[ops[id].dest] && producer[ops[id].dest] == id)
        return id;
    end
    return NO_OP;
  endfunction

  function automatic int pick_latency();
    int roll;
    roll = int'(random_below(rng, 10));
    if (generator == GEN_STORM)
      return 1 + roll % 4;
    return roll < 4 ? 1 : roll < 6 ? 2 : roll < 8 ? 3 : 4;
  endfunction

  function automatic void generate_cycle();
    for (int lane = 0; lane < LANES && generate_left > 0; lane++) begin
      op_request_t request;
      int          id;
      if (generator == GEN_RANDOM && random_below(rng, 100) >= lane_pct)
        continue;
      request.slice = pick_slice();
      if (request.slice < 0)
        break;
      request.latency     = pick_latency();
      request.dest_vld    = random_below(rng, 100) < dest_vld_pct;
      request.source0     = generator == GEN_STORM ? NO_OP : pick_producer();
      request.source1     = generator == GEN_STORM ? NO_OP : pick_producer();
      request.grand0a     = NO_OP;
      request.grand0b     = NO_OP;
      request.grand1a     = NO_OP;
      request.grand1b     = NO_OP;
      request.tag         = NO_TAG;
      id = add_op(request);
      if (!fill_lane(id, lane))
        break;
      generate_left--;
      if (request.dest_vld)
        recent.push_back(id);
    end
    if (generate_left == 0)
      generator = GEN_NONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs seen by rename
  // ---------------------------------------------------------------------------

  function automatic void take_outputs();
    for (int s = 0; s < SLICES; s++)
      if (cred_return[s])
        credits[s]++;

    for (int s = 0; s < SLICES; s++)
      if (iss_valid[s] && id_of_ctl.exists(iss_op[s][CTL_W-1:0])) begin
        int id;
        id = id_of_ctl[iss_op[s][CTL_W-1:0]];
        if (ops[id].sent && !ops[id].issued) begin
          ops[id].issued = 1'b1;
          release_sources(id);
          try_free(id);
        end
      end

    for (int s = 0; s < SLICES; s++)
      if (wake_valid[s] && pending[wake_tag[s]]) begin
        int id;
        id = producer[wake_tag[s]];
        pending[wake_tag[s]] = 1'b0;
        ops[id].woken = 1'b1;
        try_free(id);
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    next_valid = '0;
    next_lanes = '0;
    for (int s = 0; s < SLICES; s++)
      sent_now[s] = 0;

    if (!rst_n) begin
      clear_state();
      bundle_ids.delete();
      bundle_sizes.delete();
      if (junk) begin
        next_valid = LANES'(next_random(rng));
        for (int lane = 0; lane < LANES; lane++)
          next_lanes[lane] = {next_random(rng), next_random(rng), next_random(rng)};
      end
    end else begin
      take_outputs();
      if (bundle_sizes.size() != 0)
        present_bundle();
      else if (generator != GEN_NONE)
        generate_cycle();
      for (int s = 0; s < SLICES; s++)
        excess[s] = excess[s] + sent_now[s] - 1 > 0 ? excess[s] + sent_now[s] - 1 : 0;
    end

    disp_valid <= next_valid;
    disp_op    <= next_lanes;
  end

endmodule
