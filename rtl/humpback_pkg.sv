package humpback_pkg;

  // block sequence numbers and slots
  localparam int SEQ_BITS = 5;
  localparam int SLOTS = 16;

  // vld stream beat kinds, bits 63:62
  localparam logic [1:0] KIND_LEVELS = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_MATRIX = 2'b10;
  localparam logic [1:0] KIND_OTHER = 2'b11;

  // picture coding types
  localparam logic [1:0] PICTURE_I = 2'd1;
  localparam logic [1:0] PICTURE_P = 2'd2;
  localparam logic [1:0] PICTURE_B = 2'd3;

  // one macroblock for the fetch scheduler
  typedef struct packed {
    logic [SEQ_BITS-1:0] first_seq;
    logic copy;
    logic intra;
    logic program_id;
    logic picture_start;
    logic writes_error;
    logic [5:0] mb_x;
    logic [4:0] mb_y;
    logic signed [11:0] mv_x;
    logic signed [11:0] mv_y;
    logic [1:0] read_frame;
    logic [1:0] write_frame;
  } fetch_mb_t;

  // one coded macroblock for the dequantizer and requantizer
  typedef struct packed {
    logic [SEQ_BITS-1:0] first_seq;
    logic program_id;
    logic intra;
    logic alternate_scan;
    logic [1:0] dc_precision;
    logic [6:0] scale_old;
    logic [6:0] scale_new;
    logic writes_error;
  } quant_mb_t;

  // one inter block for the tile sequencer
  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] dx;
    logic [3:0] dy;
    logic parity_x;
    logic parity_y;
  } tile_block_t;

  // one reconstructed input coefficient, in scan order
  typedef struct packed {
    logic signed [11:0] value;
    logic signed [11:0] level;
    logic [5:0] raster;
    logic [5:0] index;
    logic [14:0] step_new;
    logic [3:0] slot;
    logic intra;
    logic writes_error;
  } coefficient_t;

endpackage
