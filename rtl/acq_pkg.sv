// ============================================================================
// acq_pkg.sv : packet opcodes, codes and field widths
// ============================================================================
package acq_pkg;

  // --------------------------------------------------------------------------
  // Packet header
  // --------------------------------------------------------------------------
  localparam logic [7:0] MARKER = 8'hA5;

  // --------------------------------------------------------------------------
  // Command opcodes and payload lengths
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_STATUS       = 8'h01;
  localparam logic [7:0] OP_SET_REG      = 8'h02;
  localparam logic [7:0] OP_GET_REG      = 8'h03;
  localparam logic [7:0] OP_LOAD_TWIDDLE = 8'h10;
  localparam logic [7:0] OP_LOAD_CODE    = 8'h11;
  localparam logic [7:0] OP_SEARCH       = 8'h20;
  localparam logic [7:0] OP_MONITOR      = 8'h21;
  localparam logic [7:0] OP_READ_GRID    = 8'h22;
  localparam logic [7:0] OP_BIST         = 8'h30;

  localparam logic [15:0] LEN_STATUS       = 16'd0;
  localparam logic [15:0] LEN_SET_REG      = 16'd2;
  localparam logic [15:0] LEN_GET_REG      = 16'd1;
  localparam logic [15:0] LEN_LOAD_TWIDDLE = 16'd256;
  localparam logic [15:0] LEN_LOAD_CODE    = 16'd2048;
  localparam logic [15:0] LEN_SEARCH       = 16'd3;
  localparam logic [15:0] LEN_MONITOR      = 16'd1;
  localparam logic [15:0] LEN_READ_GRID    = 16'd1;
  localparam logic [15:0] LEN_BIST         = 16'd0;

  // --------------------------------------------------------------------------
  // Response opcodes and payload lengths
  // --------------------------------------------------------------------------
  localparam logic [7:0] RSP_STATUS         = 8'h81;
  localparam logic [7:0] RSP_ACK            = 8'h82;
  localparam logic [7:0] RSP_REG_VALUE      = 8'h83;
  localparam logic [7:0] RSP_SEARCH_RESULT  = 8'h90;
  localparam logic [7:0] RSP_MONITOR_RESULT = 8'h91;
  localparam logic [7:0] RSP_BIST_RESULT    = 8'h92;
  localparam logic [7:0] RSP_GRID_DATA      = 8'h93;
  localparam logic [7:0] RSP_ERROR          = 8'hE0;

  localparam logic [15:0] RLEN_STATUS         = 16'd20;
  localparam logic [15:0] RLEN_ACK            = 16'd1;
  localparam logic [15:0] RLEN_REG_VALUE      = 16'd2;
  localparam logic [15:0] RLEN_SEARCH_RESULT  = 16'd8;
  localparam logic [15:0] RLEN_MONITOR_RESULT = 16'd18;
  localparam logic [15:0] RLEN_BIST_RESULT    = 16'd1;
  localparam logic [15:0] RLEN_GRID_DATA      = 16'd17;
  localparam logic [15:0] RLEN_ERROR          = 16'd2;

  // --------------------------------------------------------------------------
  // Error codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] ERR_NONE         = 3'd0;
  localparam logic [2:0] ERR_BAD_MARKER   = 3'd1;
  localparam logic [2:0] ERR_BAD_LENGTH   = 3'd2;
  localparam logic [2:0] ERR_BAD_OPCODE   = 3'd3;
  localparam logic [2:0] ERR_BUSY         = 3'd4;
  localparam logic [2:0] ERR_NO_TABLE     = 3'd5;
  localparam logic [2:0] ERR_BAD_ARGUMENT = 3'd6;
  localparam logic [2:0] ERR_RESYNC       = 3'd7;

  // --------------------------------------------------------------------------
  // Response kinds inside the block
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_STATUS  = 3'd0,
    KIND_ACK     = 3'd1,
    KIND_REG     = 3'd2,
    KIND_GRID    = 3'd3,
    KIND_ERROR   = 3'd4,
    KIND_SEARCH  = 3'd5,
    KIND_MONITOR = 3'd6,
    KIND_BIST    = 3'd7
  } response_kind_t;

  // --------------------------------------------------------------------------
  // Activity and capture buffer states
  // --------------------------------------------------------------------------
  localparam logic [1:0] ACT_IDLE    = 2'd0;
  localparam logic [1:0] ACT_SEARCH  = 2'd1;
  localparam logic [1:0] ACT_MONITOR = 2'd2;
  localparam logic [1:0] ACT_BIST    = 2'd3;

  localparam logic [1:0] BUF_EMPTY   = 2'd0;
  localparam logic [1:0] BUF_FILLING = 2'd1;
  localparam logic [1:0] BUF_READY   = 2'd2;
  localparam logic [1:0] BUF_BUSY    = 2'd3;

  // --------------------------------------------------------------------------
  // Block identity and register reset values
  // --------------------------------------------------------------------------
  localparam logic [15:0] BLOCK_ID      = 16'h5A01;
  localparam logic [15:0] BLOCK_VERSION = 16'h0101;

  localparam logic [10:0] EXCLUSION_RESET  = 11'd2;
  localparam logic [10:0] IFFT_SCALE_RESET = 11'h554;
  localparam logic [7:0]  THRESHOLD_RESET  = 8'h80;

endpackage
