// ======================================================================
// es_pkg.sv: sizes and register offsets of the elastic store
// ======================================================================

package es_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------
  localparam int N_PORT    = 8;
  localparam int N_SLOT    = 80;
  localparam int N_CHAN    = 80;
  localparam int N_SEG     = 128;
  localparam int SEG_WORDS = 4;
  localparam int N_PAIR    = N_SEG / 32;

  localparam int SLOT_W    = 7;
  localparam int CHAN_W    = 7;
  localparam int SEG_W     = $clog2(N_SEG);
  localparam int WORD_W    = 128;

  // Rate arithmetic in Q16: 65536 is one word for each grant
  localparam int RATE_W    = 17;
  localparam int ACC_W     = 16;
  localparam int STEP_W    = 18;
  localparam logic [RATE_W-1:0] RATE_ONE  = 17'h10000;
  localparam int   LOOP_GAIN_SHIFT        = 13;

  // ------------------------------------------------------------------
  // Commands and refusal codes
  // ------------------------------------------------------------------
  localparam logic [2:0] OP_OPEN   = 3'd1;
  localparam logic [2:0] OP_CLOSE  = 3'd2;
  localparam logic [2:0] OP_GROW   = 3'd3;
  localparam logic [2:0] OP_SHRINK = 3'd4;

  localparam logic [2:0] ERR_STATE = 3'd1;
  localparam logic [2:0] ERR_BUSY  = 3'd2;
  localparam logic [2:0] ERR_LIMIT = 3'd3;
  localparam logic [2:0] ERR_EMPTY = 3'd4;
  localparam logic [2:0] ERR_ARG   = 3'd5;

  // ------------------------------------------------------------------
  // Resize phases
  // ------------------------------------------------------------------
  localparam logic [3:0] PH_IDLE         = 4'd0;
  localparam logic [3:0] PH_OPEN         = 4'd1;
  localparam logic [3:0] PH_CLOSE        = 4'd2;
  localparam logic [3:0] PH_GROW_SEG     = 4'd3;
  localparam logic [3:0] PH_GROW_LINK    = 4'd4;
  localparam logic [3:0] PH_GROW_READY   = 4'd5;
  localparam logic [3:0] PH_GROW_RAMP    = 4'd6;
  localparam logic [3:0] PH_SHRINK_RAMP  = 4'd7;
  localparam logic [3:0] PH_SHRINK_READY = 4'd8;
  localparam logic [3:0] PH_SHRINK_UNLINK= 4'd9;

  // ------------------------------------------------------------------
  // Port register offsets (byte offset [11:0] in the port window)
  // ------------------------------------------------------------------
  localparam logic [11:0] REG_ING_MAP        = 12'h000;
  localparam logic [11:0] REG_GNT_MAP        = 12'h200;
  localparam logic [11:0] REG_ING_MAP_ACTIVE = 12'h400;
  localparam logic [11:0] REG_GNT_MAP_ACTIVE = 12'h600;
  localparam logic [11:0] REG_CHAN_STATUS    = 12'h800;
  localparam logic [11:0] REG_CMD            = 12'hC00;
  localparam logic [11:0] REG_RESIZE_STATUS  = 12'hC04;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'hC08;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'hC0C;
  localparam logic [11:0] REG_RAMP_START     = 12'hC10;
  localparam logic [11:0] REG_RAMP_STEP      = 12'hC14;
  localparam logic [11:0] REG_RAMP_COUNT     = 12'hC18;
  localparam logic [11:0] REG_RAMP_INTERVAL  = 12'hC1C;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'hC20;
  localparam logic [11:0] REG_UNDERFLOW_COUNT= 12'hC24;
  localparam logic [11:0] REG_SWITCH_COUNT   = 12'hC28;

  // ------------------------------------------------------------------
  // Top register offsets
  // ------------------------------------------------------------------
  localparam logic [11:0] TOP_ID             = 12'h000;
  localparam logic [11:0] TOP_CTRL           = 12'h004;
  localparam logic [11:0] TOP_PLL_CFG        = 12'h008;
  localparam logic [11:0] TOP_PLL_BYPASS     = 12'h00C;
  localparam logic [11:0] TOP_STATUS         = 12'h010;
  localparam logic [11:0] TOP_IRQ_STATUS     = 12'h014;
  localparam logic [11:0] TOP_IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] TOP_MAP_ARM        = 12'h100;
  localparam logic [11:0] TOP_SWITCH_STATUS  = 12'h104;
  localparam logic [11:0] TOP_FREE_COUNT     = 12'h140;

  localparam logic [31:0] BLOCK_ID           = 32'h4445_5331;
  localparam logic [15:0] PLL_CFG_RESET      = 16'h5120;

endpackage
