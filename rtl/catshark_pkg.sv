package catshark_pkg;

  // candidate slices in a tile; set from the first synthesis
  localparam int SLICES = 2;

  localparam int TILES = 16;
  localparam int OP_WIDTH = 130;
  localparam int RES_WIDTH = 81;
  localparam int DIFF_WIDTH = 20;
  localparam int EXP_WIDTH = 6;
  localparam int SLOT_WIDTH = 9;
  localparam int FE_INTERVAL = 8;

  typedef struct packed {
    logic                  zero;
    logic                  carrier;
    logic [3:0]            modulation;
    logic [15:0]           mask;
    logic [SLOT_WIDTH-1:0] slot;
  } elem_meta_t;

endpackage
