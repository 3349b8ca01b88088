// ============================================================================
// irc_tb_pkg.sv  --  testbench limits, register map and helpers
// ============================================================================
package irc_tb_pkg;

  // --------------------------------------------------------------------------
  // Latency table, core cycles from the last ingress beat of the later record
  // --------------------------------------------------------------------------
  localparam int LATENCY_FIRST_MIN = 277;
  localparam int LATENCY_FIRST_MAX = 284;
  localparam int LATENCY_LAST_MIN  = 284;
  localparam int LATENCY_LAST_MAX  = 291;

  // --------------------------------------------------------------------------
  // Timing and rates
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD_NS     = 1.162574;
  localparam real LINK_PERIOD_NS     = 2.560;
  localparam real RESET_MIN_NS       = 40.0;
  localparam real MISSION_RB_CYCLES  = 430080.0 / 1911.0;
  localparam real EGRESS_MISSION     = 0.284;
  localparam real RB_INTERVAL_LIMIT  = 225.0;
  localparam int  AGE_LIMIT          = 3520;
  localparam int  CONFIG_MARGIN      = 8;
  localparam int  RESULT_DEADLINE    = 1000;
  localparam int  RESET_GRACE_EDGES  = 3;

  // --------------------------------------------------------------------------
  // Slot position and case tables
  // --------------------------------------------------------------------------
  localparam int NUM_CARRIERS = 8;
  localparam int NUM_RB       = 273;
  localparam int NUM_GROUPS   = 7;
  localparam int SLOT_SEQ     = NUM_RB * NUM_GROUPS;
  localparam int MAX_CASES    = 256;
  localparam int NUM_SETTINGS = 3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_VERSION        = 12'h004;
  localparam logic [11:0] REG_DIAG_LOAD      = 12'h010;
  localparam logic [11:0] REG_SKETCH_SCALE   = 12'h014;
  localparam logic [11:0] REG_CARRIER_MAP0   = 12'h020;
  localparam logic [11:0] REG_CARRIER_MAP1   = 12'h024;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h030;
  localparam logic [11:0] REG_DROP_MALFORMED = 12'h040;
  localparam logic [11:0] REG_DROP_UNMAPPED  = 12'h044;
  localparam logic [11:0] REG_SLICE_BASE     = 12'h100;

  localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
  localparam logic [31:0] MAP0_RESET         = 32'hFEDC_BA98;
  localparam logic [31:0] MAP1_RESET         = 32'h0000_0000;
  localparam bit [15:0]   MAPPED_CARRIERS    = 16'h00FF;
  localparam logic [31:0] SCALE_RESET        = 32'h0000_1000;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  // --------------------------------------------------------------------------
  // Ingress record kinds and receiver modes
  // --------------------------------------------------------------------------
  typedef enum int {
    KIND_RECORD,
    KIND_BAD_RB,
    KIND_BAD_GROUP,
    KIND_SINGLE,
    KIND_NO_LAST
  } record_kind_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_TOGGLE,
    READY_WAIT,
    READY_FOLLOW
  } ready_mode_t;

  typedef struct {
    logic [32:0]  header;
    int           case_index;
    int           site;
    record_kind_t kind;
    longint       offer_cycle;
    longint       sort_key;
    int           key;
  } ingress_t;

  typedef struct {
    int       case_index;
    bit       mandatory;
    bit       deadline;
    bit [7:0] slices;
    int       seen;
    longint   done_cycle [2];
    longint   offer_cycle;
    longint   due_cycle;
  } expect_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic int seq_rb(int seq);
    return seq % NUM_RB;
  endfunction

  function automatic int seq_group(int seq);
    return seq / NUM_RB;
  endfunction

  function automatic int tag_key(int carrier, int seq);
    return (carrier << 12) | (seq_group(seq) << 9) | seq_rb(seq);
  endfunction

  function automatic int key_seq(int key);
    return ((key >> 9) & 7) * NUM_RB + (key & 9'h1FF);
  endfunction

  function automatic logic [32:0] make_header(int site, int carrier, int rb, int group,
                                              logic [15:0] exps);
    logic [32:0] header;
    header[0]     = site[0];
    header[4:1]   = carrier[3:0];
    header[13:5]  = rb[8:0];
    header[16:14] = group[2:0];
    header[32:17] = exps;
    return header;
  endfunction

  // (later - earlier) mod 1911 in 1..955 means earlier precedes later
  function automatic bit seq_after(int later, int earlier);
    int distance;
    distance = (later - earlier + SLOT_SEQ) % SLOT_SEQ;
    return distance >= 1 && distance <= (SLOT_SEQ - 1) / 2;
  endfunction

  function automatic logic [11:0] slice_reg(int slice, int index);
    return REG_SLICE_BASE + 12'(slice * 16 + index * 4);
  endfunction

endpackage
