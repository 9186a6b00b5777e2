package lopburi_pkg;

  // command operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_INVAL = 3'd3;

  // sizes
  localparam int COMMAND_WIDTH = 40;
  localparam int SECTOR_BITS = 512;
  localparam int STATUS_WIDTH = 50;
  localparam int SCAN_CHAINS = 24;
  localparam int POSITIONS = 20;
  localparam int CODEWORDS = 4;
  localparam int TAG_BITS = 24;

  // codeword results
  localparam logic [1:0] RESULT_CLEAN = 2'd0;
  localparam logic [1:0] RESULT_CORRECTED = 2'd1;
  localparam logic [1:0] RESULT_ERASURE = 2'd2;
  localparam logic [1:0] RESULT_UNCORRECTABLE = 2'd3;

  // tag ECC summary
  localparam logic [1:0] TAG_CLEAN = 2'd0;
  localparam logic [1:0] TAG_CORRECTED = 2'd1;
  localparam logic [1:0] TAG_UNCORRECTABLE = 2'd2;

  // map commands from the registers
  localparam logic [1:0] MAP_READ = 2'd0;
  localparam logic [1:0] MAP_SET = 2'd1;
  localparam logic [1:0] MAP_CLEAR = 2'd2;

  // At LANES = 2 each lane decodes two codewords in turn, so decode and the data pipeline take one more cycle.
  function automatic int decode_extra(int lanes);
    return (lanes == 2) ? 1 : 0;
  endfunction

  // general entries of the map's update buffer, beside the firmware entry
  function automatic int map_general_entries(int lanes);
    return (lanes == 4) ? 11 : 4;
  endfunction

  // command fields, laid out as cmd_data
  typedef struct packed {
    logic                attr;
    logic [TAG_BITS-1:0] tag;
    logic [5:0]          set;
    logic [5:0]          id;
    logic [2:0]          op;
  } command_t;

  // tag entry, way w at bits [32w+31:32w] of the tag row
  typedef struct packed {
    logic [5:0]          check;
    logic                dirty;
    logic                valid;
    logic [TAG_BITS-1:0] tag;
  } tag_entry_t;

  typedef struct packed {
    logic       mark_valid;
    logic [4:0] mark_pos;
    logic [4:0] cand_pos;
    logic [7:0] count;
  } map_entry_t;

  typedef struct packed {
    logic        read_corrected;
    logic        read_uncorrectable;
    logic        mark_set;
    logic        marked_row_error;
    logic        log_valid;
    logic        log_uncorrectable;
    logic [7:0]  log_row;
    logic [2:0]  log_way;
    logic [4:0]  log_position;
    logic [1:0]  log_codeword;
    logic [31:0] log_syndrome;
  } decode_event_t;

  typedef struct packed {
    logic tag_corrected;
    logic tag_uncorrectable;
  } tag_event_t;

  typedef struct packed {
    logic count_dropped;
    logic map_error;
  } map_event_t;

  // response status fields
  typedef struct packed {
    logic [23:0]     victim_tag;
    logic [1:0]      tag_ecc;
    logic [3:0][1:0] result;
    logic            data_valid;
    logic            dirty;
    logic            valid;
    logic [2:0]      way;
    logic            hit;
    logic [2:0]      op;
    logic [5:0]      id;
  } status_t;

endpackage
