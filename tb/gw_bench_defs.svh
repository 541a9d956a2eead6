localparam int FRAME_WORDS = 4098;
localparam int FRAME_PIXELS = 4096;
localparam int FRAME_BEATS = 4099;
localparam int FRAME_INTERVAL = 4352;
localparam int MAX_FRAMES = 16;
localparam int CFG_TIMEOUT = 200;

// register map
localparam logic [7:0] REG_ID = 8'h00;
localparam logic [7:0] REG_CTRL = 8'h01;
localparam logic [7:0] REG_STATUS = 8'h02;
localparam logic [7:0] REG_FRAMES_IN = 8'h03;
localparam logic [7:0] REG_FRAMES_OUT = 8'h04;
localparam logic [7:0] REG_DROP_MALFORMED = 8'h05;
localparam logic [7:0] REG_DROP_NO_BUFFER = 8'h06;
localparam logic [7:0] REG_DROP_ABORT = 8'h07;
localparam logic [7:0] REG_ROW_STEP = 8'h10;
localparam logic [7:0] REG_SHIFT_X0 = 8'h14;
localparam logic [7:0] REG_SHIFT_Y0 = 8'h15;
localparam logic [7:0] REG_COEF_ADDR = 8'h20;
localparam logic [7:0] REG_COEF_DATA = 8'h21;

localparam logic [7:0] MATRIX_ADDRESS [10] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19};
localparam logic [31:0] MATRIX_RESET [10] = '{32'h4000, 32'h0, 32'h0, 32'h4000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

localparam logic [31:0] CTRL_ENABLE = 32'h1;
localparam logic [31:0] CTRL_ABORT = 32'h2;
localparam logic [31:0] CTRL_CLEAR_STATUS = 32'h4;
localparam logic [31:0] CTRL_CLEAR_COUNTS = 32'h8;

localparam int STATUS_IDLE = 0;
localparam int STATUS_RECEIVING = 1;
localparam int STATUS_MALFORMED = 8;
localparam int STATUS_NO_BUFFER = 9;
localparam int STATUS_ABORTED = 10;
localparam int STATUS_REFUSED = 11;
localparam logic [31:0] STATUS_STICKY = 32'hf00;
localparam logic [31:0] STATUS_BUFFERS = 32'hc;

typedef struct packed {
  logic        valid;
  logic        first;
  logic        last;
  logic [15:0] data;
  logic        mark;
} lane_word_t;

typedef struct packed {
  logic [7:0]  slot;
  logic [15:0] scan_x;
  logic [15:0] scan_y;
  logic [15:0] number;
  logic [31:0] tag;
} expected_frame_t;
