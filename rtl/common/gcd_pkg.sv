package gcd_pkg;

  // sizing
  localparam int N_LANES = 4;

  // codeword geometry
  localparam int ROWS = 128;
  localparam int ROW_BITS = 128;
  localparam int PARTS = 4;
  localparam int LOCAL_ROWS = ROWS / PARTS;
  localparam int WORDS_PER_READ = 256;

  // ring register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_LLR_LO = 7'h02;
  localparam logic [6:0] REG_LLR_HI = 7'h03;
  localparam logic [6:0] REG_WEIGHT01 = 7'h04;
  localparam logic [6:0] REG_WEIGHT23 = 7'h05;
  localparam logic [6:0] REG_THRESH12 = 7'h06;
  localparam logic [6:0] REG_THRESH3 = 7'h07;
  localparam logic [6:0] REG_CW_COUNT = 7'h08;
  localparam logic [6:0] REG_FAIL_COUNT = 7'h09;
  localparam logic [6:0] REG_FRAME_ERRORS = 7'h0A;

  // reset values
  localparam logic [15:0] ID_VALUE = 16'h4744;
  localparam logic [15:0] LLR_LO_RESET = 16'h084B;
  localparam logic [15:0] LLR_HI_RESET = 16'h0F68;
  localparam logic [15:0] WEIGHT01_RESET = 16'h0201;
  localparam logic [15:0] WEIGHT23_RESET = 16'h0804;
  localparam logic [15:0] THRESH12_RESET = 16'h0202;
  localparam logic [15:0] THRESH3_RESET = 16'h0002;

  // outer code redundancy per level (index 1 to 3)
  function automatic int unsigned rs_redundancy(input logic [1:0] level);
    case (level)
      2'd1: return 32;
      2'd2: return 16;
      default: return 8;
    endcase
  endfunction

  // label choice codes
  localparam logic [1:0] CHOICE_NEITHER = 2'd0;
  localparam logic [1:0] CHOICE_BEST = 2'd1;
  localparam logic [1:0] CHOICE_SECOND = 2'd2;

endpackage
