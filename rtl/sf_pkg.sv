// ============================================================================
// sf_pkg.sv: flit layouts and constants of the cluster
// ============================================================================

package sf_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int FLIT_W      = 80;
  localparam int ACK_W       = 48;
  localparam int LINE_W      = 40;
  localparam int TAG_W       = 31;
  localparam int SET_W       = 8;
  localparam int PAIRS       = 24;
  localparam int PAIR_W      = 5;
  localparam int TXN_W       = 8;
  localparam int SLICES      = 8;
  localparam int WAYS        = 8;
  localparam int AGE_W       = 5;
  localparam int ENTRY_W     = 64;
  localparam int PENDING     = 24;
  localparam int PENDING_W   = $clog2(PENDING);
  localparam int PENDING_CW  = $clog2(PENDING + 1);
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 4;

  // ---------------------------------------------------------------- request opcodes
  localparam logic [2:0] OP_READ_SHARED  = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE  = 3'd1;
  localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] OP_EVICT        = 3'd3;
  localparam logic [2:0] OP_WRITE_BACK   = 3'd4;

  // ---------------------------------------------------------------- ack kinds
  localparam logic [1:0] ACK_COMP       = 2'd0;
  localparam logic [1:0] ACK_INV        = 2'd1;
  localparam logic [1:0] ACK_INV_DIRTY  = 2'd2;

  // ---------------------------------------------------------------- response kinds
  localparam logic [2:0] RSP_GRANT_SHARED      = 3'd0;
  localparam logic [2:0] RSP_GRANT_SHARED_FWD  = 3'd1;
  localparam logic [2:0] RSP_GRANT_UNIQUE      = 3'd2;
  localparam logic [2:0] RSP_GRANT_UNIQUE_FWD  = 3'd3;
  localparam logic [2:0] RSP_GRANT_UPGRADE     = 3'd4;
  localparam logic [2:0] RSP_COMP              = 3'd5;
  localparam logic [2:0] RSP_COMP_STALE        = 3'd6;
  localparam logic [2:0] RSP_COMP_ERROR        = 3'd7;

  // ---------------------------------------------------------------- snoop kinds
  localparam logic [1:0] SNP_SHARED      = 2'd0;
  localparam logic [1:0] SNP_UNIQUE      = 2'd1;
  localparam logic [1:0] SNP_INVALIDATE  = 2'd2;
  localparam logic [1:0] SNP_BACK_INV    = 2'd3;

  // ---------------------------------------------------------------- data-array operations
  localparam logic [2:0] DAC_READ      = 3'd0;
  localparam logic [2:0] DAC_FILL      = 3'd1;
  localparam logic [2:0] DAC_WRITE     = 3'd2;
  localparam logic [2:0] DAC_READ_MEM  = 3'd3;
  localparam logic [2:0] DAC_WRITE_MEM = 3'd4;

  // ---------------------------------------------------------------- entry states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_U = 2'd2;

  // ---------------------------------------------------------------- request flit
  typedef struct packed {
    logic [17:0] unused;
    logic [7:0]  txn;
    logic [4:0]  pair;
    logic [2:0]  opcode;
    logic [45:0] addr;
  } req_flit_t;

  // ---------------------------------------------------------------- ack flit
  typedef struct packed {
    logic        unused;
    logic [1:0]  kind;
    logic [4:0]  pair;
    logic [39:0] line;
  } ack_flit_t;

  // ---------------------------------------------------------------- response flit
  typedef struct packed {
    logic [23:0] snooped;
    logic [2:0]  kind;
    logic [7:0]  txn;
    logic [4:0]  pair;
    logic [39:0] line;
  } rsp_flit_t;

  // ---------------------------------------------------------------- snoop flit
  typedef struct packed {
    logic        home;
    logic [7:0]  txn;
    logic [4:0]  pair;
    logic [1:0]  kind;
    logic [23:0] target;
    logic [39:0] line;
  } snp_flit_t;

  // ---------------------------------------------------------------- data-array command
  // Bits 30:0 hold the victim tag when replace is set, else the operation in 30:28.
  typedef struct packed {
    logic        replace;
    logic [2:0]  way;
    logic [4:0]  pair;
    logic [39:0] line;
    logic [30:0] low;
  } dac_flit_t;

  // ---------------------------------------------------------------- directory entry
  // Even parity over all 64 bits, so an all-zero word is two free entries.
  typedef struct packed {
    logic        parity;
    logic [4:0]  age;
    logic [23:0] presence;
    logic        cached;
    logic [1:0]  state;
    logic [30:0] tag;
  } entry_t;

  // ---------------------------------------------------------------- slice hash
  function automatic logic [2:0] slice_of(input logic [39:0] line);
    logic [2:0] index;
    index = 3'b000;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      index[bit_index % 3] = index[bit_index % 3] ^ line[bit_index];
    end
    return index;
  endfunction

endpackage
