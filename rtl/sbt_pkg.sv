// Shared widths, operation codes and the term word of the trigger engine.
package sbt_pkg;

  // FIELD WIDTHS
  localparam int LEG_W     = 10;
  localparam int PRICE_W   = 32;
  localparam int SEQ_W     = 22;
  localparam int CHANGE_W  = 24;
  localparam int COEF_W    = 16;
  localparam int BASKET_W  = 9;
  localparam int ENTRY_W   = 5;
  localparam int SUM_W     = 32;
  localparam int BAND_W    = 28;
  localparam int RECORD_W  = 104;
  localparam int TAG_W     = 7;
  localparam int FIFO_DEPTH = 12;  // credit round trip 7, wire stages up to 3, and 2 spare

  // POSITION AND ACTION CODES
  localparam logic [1:0] POS_FLAT  = 2'd0;
  localparam logic [1:0] POS_LONG  = 2'd1;
  localparam logic [1:0] POS_SHORT = 2'd2;
  localparam logic [1:0] ACT_ENTER_LONG  = 2'd1;
  localparam logic [1:0] ACT_ENTER_SHORT = 2'd2;
  localparam logic [1:0] ACT_EXIT        = 2'd3;

  // LANE STATE TABLES
  localparam logic [1:0] TBL_SUMS     = 2'd0;
  localparam logic [1:0] TBL_BANDS    = 2'd1;
  localparam logic [1:0] TBL_POSITION = 2'd2;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_UPDATES  = 16'h0003;
  localparam logic [15:0] ADDR_TERMS    = 16'h0004;
  localparam logic [15:0] ADDR_TRIGGERS = 16'h0005;
  localparam logic [15:0] ADDR_CLAMPS   = 16'h0006;
  localparam logic [15:0] ADDR_STALLS   = 16'h0007;
  localparam logic [3:0]  PAGE_PRICE    = 4'h1;  // 0x1000 + leg
  localparam logic [3:0]  PAGE_POINTER  = 4'h2;  // 0x2000 + leg / 4
  localparam logic [3:0]  PAGE_INDEX    = 4'h4;  // 0x4000 + entry
  localparam logic [3:0]  PAGE_SUMS     = 4'h6;  // 0x6000 + basket
  localparam logic [3:0]  PAGE_BANDS    = 4'h8;  // 0x8000 + basket
  localparam logic [3:0]  PAGE_POSITION = 4'hA;  // 0xA000 + basket
  localparam logic [63:0] ID_VALUE      = 64'h0000_5B7E_0001_0000;

  // LANE TERM
  // A register operation on lane state travels as a term with csr set. Its
  // write data rides in the term fields, see term_wdata.
  typedef struct packed {
    logic                csr;
    logic                write;
    logic [1:0]          table_sel;
    logic [BASKET_W-1:0] basket;
    logic [ENTRY_W-1:0]  entry;
    logic [SEQ_W-1:0]    seq;
    logic [LEG_W-1:0]    leg;
    logic [CHANGE_W-1:0] change;
    logic [COEF_W-1:0]   ratio;
    logic [COEF_W-1:0]   weight;
  } term_t;

  function automatic logic [63:0] term_wdata(term_t t);
    return {t.leg[7:0], t.weight, t.ratio, t.change};
  endfunction

  function automatic term_t csr_term(logic write, logic [1:0] table_sel, logic [BASKET_W-1:0] basket, logic [63:0] wdata);
    term_t t;
    t           = '0;
    t.csr       = 1'b1;
    t.write     = write;
    t.table_sel = table_sel;
    t.basket    = basket;
    t.change    = wdata[23:0];
    t.ratio     = wdata[39:24];
    t.weight    = wdata[55:40];
    t.leg[7:0]  = wdata[63:56];
    return t;
  endfunction

  // TRIGGER RECORD
  function automatic logic [RECORD_W-1:0] make_record(term_t t, logic [SUM_W-1:0] deviation, logic [1:0] action);
    return {t.seq, t.leg, t.basket, deviation, t.change, action, t.entry};
  endfunction

endpackage
