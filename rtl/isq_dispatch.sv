// =============================================================================
// isq_dispatch.sv
// Dispatch register and in-flight match on bus copies
// =============================================================================

module isq_dispatch
  import isq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Rename
  input  logic [LANES-1:0]             disp_valid,
  input  logic [LANES-1:0][OP_W-1:0]   disp_op,

  // Bus of the previous cycle
  input  logic [SLICES-1:0]            bus_valid_d1,
  input  logic [SLICES-1:0][TAG_W-1:0] bus_tag_d1,

  // To the steering registers
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0][OP_W-1:0]   lane_op
);

  // ---------------------------------------------------------------------------
  // Dispatch register and second bus copy
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]             valid_q;
  logic [LANES-1:0][OP_W-1:0]   op_q;
  logic [SLICES-1:0]            bus_valid_d2;
  logic [SLICES-1:0][TAG_W-1:0] bus_tag_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      bus_valid_d2 <= '0;
    end else begin
      valid_q      <= disp_valid;
      bus_valid_d2 <= bus_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    op_q       <= disp_op;
    bus_tag_d2 <= bus_tag_d1;
  end

  // ---------------------------------------------------------------------------
  // Parent and grandparent match against both copies
  // ---------------------------------------------------------------------------

  // Rename could not see the lanes of these two cycles, so rule 6 is applied
  // again with them: a grandparent seen here is no longer outstanding. The
  // write-port op has no other field to carry that to the slice.
  function automatic logic bus_match(logic [SLICES-1:0] valid_d1, logic [SLICES-1:0][TAG_W-1:0] tag_d1,
                                     logic [SLICES-1:0] valid_d2, logic [SLICES-1:0][TAG_W-1:0] tag_d2,
                                     logic [TAG_W-1:0] tag);
    logic hit;
    hit = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit = hit | (valid_d1[slice] && tag_d1[slice] == tag) | (valid_d2[slice] && tag_d2[slice] == tag);
    end
    return hit;
  endfunction

  logic [LANES-1:0][1:0]             source_ready;
  logic [LANES-1:0][1:0][TAG_W-1:0]  grand_a;
  logic [LANES-1:0][1:0][TAG_W-1:0]  grand_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar source = 0; source < 2; source++) begin : g_source
      localparam int TAG_LSB = (source == 0) ? OP_SRC0_LSB : OP_SRC1_LSB;

      logic [TAG_W-1:0]  parent;
      logic [SLICES-1:0] hit;

      assign parent = op_q[lane][TAG_LSB +: TAG_W];

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        assign hit[slice] = (bus_valid_d1[slice] && bus_tag_d1[slice] == parent)
                         || (bus_valid_d2[slice] && bus_tag_d2[slice] == parent);
      end

      assign source_ready[lane][source] = op_q[lane][OP_SRC_RDY_LSB + source] || (|hit);

      localparam int A_LSB = (source == 0) ? OP_GP0A_LSB : OP_GP1A_LSB;
      localparam int B_LSB = (source == 0) ? OP_GP0B_LSB : OP_GP1B_LSB;

      logic [TAG_W-1:0] a;
      logic [TAG_W-1:0] b;
      logic             a_seen;
      logic             b_seen;

      assign a      = op_q[lane][A_LSB +: TAG_W];
      assign b      = op_q[lane][B_LSB +: TAG_W];
      assign a_seen = bus_match(bus_valid_d1, bus_tag_d1, bus_valid_d2, bus_tag_d2, a);
      assign b_seen = bus_match(bus_valid_d1, bus_tag_d1, bus_valid_d2, bus_tag_d2, b);

      always_comb begin
        case ({a_seen, b_seen})
          2'b11:   {grand_a[lane][source], grand_b[lane][source]} = {parent, parent};
          2'b10:   {grand_a[lane][source], grand_b[lane][source]} = {b, b};
          2'b01:   {grand_a[lane][source], grand_b[lane][source]} = {a, a};
          default: {grand_a[lane][source], grand_b[lane][source]} = {a, b};
        endcase
      end
    end

    assign lane_op[lane] = {op_q[lane][OP_W-1:OP_SRC_RDY_LSB+2],
                            source_ready[lane],
                            op_q[lane][OP_SRC_RDY_LSB-1:OP_GP1B_LSB+TAG_W],
                            grand_b[lane][1],
                            grand_a[lane][1],
                            grand_b[lane][0],
                            grand_a[lane][0],
                            op_q[lane][OP_GP0A_LSB-1:0]};
  end

  assign lane_valid = valid_q;

endmodule
