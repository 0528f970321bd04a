// Shared widths and codes of the wave context save and restore engine.
package wcse_pkg;

  // SIZES
  localparam int WAVES = 64;
  localparam int SIMDS = 4;
  localparam int REGS = 256;
  localparam int LANE_COUNT = 32;
  localparam int ROW_BITS = 1024;
  localparam int RF_ROWS = 1024;
  localparam int SEG_REGS = 16;
  localparam int SEGS_PER_SIMD = 64;
  localparam int SEGS_PER_WAVE = 16;
  localparam int BURST_BEATS = 32;
  localparam int TABLE_ENTRIES = 512;

  // FIELD WIDTHS
  localparam int WAVE_W = 6;
  localparam int SIMD_W = 2;
  localparam int ROW_W = 10;
  localparam int SEG_W = 6;
  localparam int MAP_W = SEGS_PER_WAVE * SEG_W;
  localparam int COUNT_W = 8;
  localparam int BEATS_W = 9;
  localparam int PC_W = 44;
  localparam int ADDR_W = 48;
  localparam int TAG_W = 34;
  localparam int SCAN_SLICE = 4;
  localparam int SCAN_TOP = 5;
  localparam int SCAN_CHAINS = SCAN_TOP + SIMDS * SCAN_SLICE;

  // DISPATCHER OPERATIONS
  localparam logic [1:0] OP_LAUNCH = 2'd0;
  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  // RESPONSE STATUS
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_NO_SPACE = 3'd1;
  localparam logic [2:0] ST_BAD_STATE = 3'd2;
  localparam logic [2:0] ST_ISOLATED = 3'd3;
  localparam logic [2:0] ST_ERROR = 3'd4;

  // WAVE STATES
  localparam logic [2:0] WS_FREE = 3'd0;
  localparam logic [2:0] WS_RUNNING = 3'd1;
  localparam logic [2:0] WS_SAVING = 3'd2;
  localparam logic [2:0] WS_SAVED = 3'd3;
  localparam logic [2:0] WS_RESTORING = 3'd4;

  // HEADER FIELDS (bit offsets in the 1,024-bit header beat)
  localparam int HDR_LIVE_LSB = 0;
  localparam int HDR_EXEC_LSB = 256;
  localparam int HDR_LANE_LSB = 288;
  localparam int HDR_PC_LSB = 320;
  localparam int HDR_COUNT_LSB = 384;
  localparam int HDR_BEATS_LSB = 400;
  localparam int HDR_WAVE_LSB = 416;
  localparam int HDR_SIMD_LSB = 424;

  // REGISTER PORT MAP (word addresses)
  localparam logic [7:0] CSR_CTRL = 8'h00;
  localparam logic [7:0] CSR_STATUS = 8'h01;
  localparam logic [7:0] CSR_HDR_BASE_LO = 8'h02;
  localparam logic [7:0] CSR_HDR_BASE_HI = 8'h03;
  localparam logic [7:0] CSR_DATA_BASE_LO = 8'h04;
  localparam logic [7:0] CSR_DATA_BASE_HI = 8'h05;
  localparam logic [7:0] CSR_TABLE_MASK0 = 8'h08;
  localparam logic [7:0] CSR_TABLE_PC_LO = 8'h10;
  localparam logic [7:0] CSR_TABLE_PC_HI = 8'h11;
  localparam logic [7:0] CSR_TABLE_COMMIT = 8'h12;

  // AXI
  localparam logic [2:0] AXI_SIZE_128B = 3'd7;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

endpackage
