// Shared constants of the IR-drop compensation engine.
package irc_pkg;

  // MESH AND FRAME
  localparam int MAX_COLS  = 15;            // block columns per stripe
  localparam int MAX_ROWS  = 34;            // block rows
  localparam int ROW_WORDS = 4;             // drop words per color per mesh row
  localparam int NODE_WORDS = MAX_ROWS * ROW_WORDS;   // 136
  localparam int CUR_BASE  = 256;           // current area in each drop SRAM
  localparam int UNITY     = 2048;          // gain 1.0 in Q1.11

  // SEQUENCER COMMANDS
  localparam logic [2:0] CMD_FRAME   = 3'd0;
  localparam logic [2:0] CMD_CLEAR   = 3'd1;
  localparam logic [2:0] CMD_START   = 3'd2;
  localparam logic [2:0] CMD_CURRENT = 3'd3;
  localparam logic [2:0] CMD_RED     = 3'd4;
  localparam logic [2:0] CMD_BLACK   = 3'd5;
  localparam logic [2:0] CMD_GAIN    = 3'd6;
  localparam logic [2:0] CMD_APPLY   = 3'd7;

  // PARTITION CONFIGURATION ADDRESSES
  localparam logic [6:0] CFG_OD_BASE  = 7'h00;   // + color * 8 + segment
  localparam logic [6:0] CFG_OD_SLOPE = 7'h18;
  localparam logic [6:0] CFG_SQ_BASE  = 7'h30;
  localparam logic [6:0] CFG_SQ_SLOPE = 7'h48;
  localparam logic [6:0] CFG_OMEGA    = 7'h60;
  localparam logic [6:0] CFG_RSCALE   = 7'h61;
  localparam logic [6:0] CFG_THRESH   = 7'h62;

  // BIST OPERATIONS
  localparam logic [1:0] BIST_IDLE  = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ  = 2'd2;

endpackage
