// =============================================================================
// isq_tb_pkg.sv
// Testbench types, register map and helpers
// =============================================================================

package isq_tb_pkg;

  import isq_pkg::*;

  // ---------------------------------------------------------------------------
  // Op requests
  // ---------------------------------------------------------------------------

  // A source names the id of the op that produces it, or NO_OP when the
  // source is already available. Rename gives the grandparent tags of rule 6
  // unless a directed case names the ops of both grandparent fields of a
  // source, whose dests then stand in their place. A directed case may also
  // ask for a dest tag, which must be free by rule 5.
  localparam int NO_OP  = -1;
  localparam int NO_TAG = -1;

  typedef struct {
    int slice;
    int latency;
    bit dest_vld;
    int source0;
    int source1;
    int grand0a;
    int grand0b;
    int grand1a;
    int grand1b;
    int tag;
  } op_request_t;

  // The op id is scrambled into ctl by an odd multiplier, which is a bijection
  // on 24 bits, so that an issued op is identified by its ctl alone and every
  // ctl bit toggles.
  function automatic logic [CTL_W-1:0] ctl_of(int id);
    logic [31:0] product;
    product = 32'(id) * 32'h009E_3779;
    return product[CTL_W-1:0] ^ 24'h5A_C3E1;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CYCLES      = 12'h010;
  localparam logic [11:0] ADDR_DISPATCHED  = 12'h014;
  localparam logic [11:0] ADDR_ISSUED      = 12'h018;
  localparam logic [11:0] ADDR_BROADCASTS  = 12'h01C;
  localparam logic [11:0] ADDR_CANCELS     = 12'h020;
  localparam logic [11:0] ADDR_IDLE_CYCLES = 12'h024;

  localparam logic [31:0] ID_VALUE   = 32'h4953_5101;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  localparam logic [31:0] EARLY_EN    = 32'h1;
  localparam logic [31:0] COUNT_EN    = 32'h2;
  localparam logic [31:0] COUNT_CLEAR = 32'h4;

  function automatic bit is_counter(logic [11:0] addr);
    return addr[11:2] >= 10'h004 && addr[11:2] <= 10'h009;
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          waits;
  } ahb_transfer_t;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // xorshift32, so that a run depends on +seed alone and not on the
  // simulator's own generator.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    return next_random(state) % limit;
  endfunction

endpackage
