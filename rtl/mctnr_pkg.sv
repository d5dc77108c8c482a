// MCTNR shared definitions

package mctnr_pkg;

  // frame and tile geometry
  localparam int SAMPLE_BITS = 10;
  localparam int TILE_COLUMNS = 240;
  localparam int TILE_SAMPLES = 128;
  localparam int TILE_BITS = TILE_SAMPLES * SAMPLE_BITS;
  localparam int LANES = 4;
  localparam int LANE_WORDS = 32;

  // matcher size
  localparam int MATCH_LANES = 16;
  localparam int CANDIDATES = 8;

  // vector range
  localparam int RANGE_X = 72;
  localparam int RANGE_Y = 12;

  // tile position as carried in header bits 21:1
  typedef struct packed {
    logic       parity;
    logic [9:0] row;
    logic [7:0] column;
    logic       row_start;
    logic       frame_start;
  } position_t;

  // next positions in raster order
  function automatic position_t column_after(input position_t position);
    column_after             = position;
    column_after.column      = position.column + 8'd1;
    column_after.row_start   = 1'b0;
    column_after.frame_start = 1'b0;
  endfunction

  function automatic position_t row_start_after(input position_t position);
    row_start_after             = position;
    row_start_after.row         = position.row + 10'd1;
    row_start_after.column      = 8'd0;
    row_start_after.row_start   = 1'b1;
    row_start_after.frame_start = 1'b0;
  endfunction

  function automatic position_t frame_start_after(input position_t position);
    frame_start_after             = position;
    frame_start_after.parity      = !position.parity;
    frame_start_after.row         = 10'd0;
    frame_start_after.column      = 8'd0;
    frame_start_after.row_start   = 1'b1;
    frame_start_after.frame_start = 1'b1;
  endfunction

  // A run of dropped tiles in the input queue holds up to 2^24 tiles, over a
  // second of input at the lanes' full rate, and a longer one goes on in the
  // next entry.
  localparam int RUN_BITS = 24;

  // queue entry; an empty tile has no pixels
  typedef struct packed {
    position_t position;
    logic      empty;
  } header_t;

  typedef struct packed {
    logic signed [4:0] dy;
    logic signed [7:0] dx;
  } vector_t;

  // matcher result that travels with the tile to the output header
  typedef struct packed {
    header_t     header;
    vector_t     vector;
    logic [15:0] sad;
    logic [2:0]  winner;
    logic        history_valid;
  } result_t;

  // shadowed frame parameters
  typedef struct packed {
    logic        deblock_enable;
    logic        blend_enable;
    logic [9:0]  frame_rows;
    logic [31:5] reference_base;
    logic [31:5] vector_base;
    logic [7:0]  penalty_zero;
    logic [7:0]  penalty_spatial;
    logic [7:0]  penalty_temporal;
    logic [7:0]  penalty_update;
    logic [2:0]  diff_shift;
    logic [63:0] confidence_table;
    logic [9:0]  beta;
    logic [9:0]  gamma;
  } parameters_t;

  // sample k of a tile: luma row j column i at k = 8j+i, chroma at 64+8j+i
  function automatic int luma_index(input int row, input int column);
    return (8 * row + column) * SAMPLE_BITS;
  endfunction

  function automatic int chroma_index(input int row, input int column);
    return (64 + 8 * row + column) * SAMPLE_BITS;
  endfunction

endpackage
