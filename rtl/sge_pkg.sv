package sge_pkg;

  // Sizing
  // A bench build may define SGE_LANES to run at another width. Synthesis and sign-off leave it undefined.
`ifdef SGE_LANES
  localparam int LANES = `SGE_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int CYCLES_PER_BEAT = 16 / LANES;

  // Buses
  localparam int ADDR_W = 40;
  localparam int DATA_W = 256;
  localparam int STRB_W = DATA_W / 8;
  localparam int ID_W = 7;
  localparam int BAG_W = 16;
  localparam int TRK_W = 2;
  localparam int TRACKS = 1 << TRK_W;

  // Slice resources
  localparam int ENTRIES = 64;
  localparam int ENTRY_W = 6;
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int ROW_BEATS = 8;
  localparam int RESULT_BEATS = 16;
  localparam int CHAINS_SLICE = 16;
  localparam int CHAINS_TOP = 8;

  // ARID bit 6 marks a list read; bits 5:0 name the request-table entry.
  localparam logic [ID_W-1:0] LIST_ID = 7'h40;

  // Work command: one bag range for one slice, dispatch to slice
  typedef struct packed {
    logic [1:0]        hops;
    logic [TRK_W-1:0]  trk;
    logic [ADDR_W-1:0] table_base;
    logic [ADDR_W-1:0] off_addr;
    logic [ADDR_W-1:0] idx_base;
    logic [BAG_W-1:0]  first_bag;
    logic [BAG_W-1:0]  bag_count;
  } work_t;

  localparam int WORK_W = $bits(work_t);

  // Result beat: slice to output stage
  typedef struct packed {
    logic              token;
    logic              err;
    logic [TRK_W-1:0]  trk;
    logic [BAG_W-1:0]  bag;
    logic [3:0]        beat;
    logic [DATA_W-1:0] data;
  } result_t;

  localparam int RESULT_W = $bits(result_t);

  // Item kinds, walker to table to adder
  typedef enum logic [1:0] {
    ITEM_ROW   = 2'd0,
    ITEM_EMPTY = 2'd1,
    ITEM_END   = 2'd2
  } item_kind_e;

  typedef struct packed {
    item_kind_e        kind;
    logic              first;
    logic              last;
    logic              err;
    logic [TRK_W-1:0]  trk;
    logic [BAG_W-1:0]  bag;
    logic [ADDR_W-1:0] row_addr;
  } item_t;

  localparam int ITEM_W = $bits(item_t);

  // Retired beat, table to adder
  typedef struct packed {
    item_kind_e        kind;
    logic              first;
    logic              last;
    logic              err;
    logic [TRK_W-1:0]  trk;
    logic [BAG_W-1:0]  bag;
    logic [2:0]        beat;
    logic [DATA_W-1:0] data;
  } beat_t;

  localparam int BEAT_W = $bits(beat_t);

endpackage
