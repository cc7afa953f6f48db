// Shared sizes, formats and the datapath micro-operation
package dalby_pkg;

  // lane count: planned 4, accepted 3 to 5
  localparam int LANES = 4;

  // pipeline latencies in clk cycles
  localparam int LAT_LANE = 3;
  localparam int LAT_ROT = 19;
  localparam int LAT_RED = 1;

  // micro-operation stages, counted from the cycle in which a job issues it
  localparam int ST_XBAR = 2;
  localparam int ST_LANE = 3;
  localparam int ST_RESULT = ST_LANE + LAT_LANE;
  localparam int ST_WRITE = ST_RESULT + 1;

  // SRAMs behind read port A (west) and B (east)
  localparam logic [1:0] RAM_A_ING0 = 2'd0;
  localparam logic [1:0] RAM_A_WB0 = 2'd1;
  localparam logic [1:0] RAM_A_CQ = 2'd2;
  localparam logic [1:0] RAM_B_ING1 = 2'd0;
  localparam logic [1:0] RAM_B_WB1 = 2'd1;
  localparam logic [1:0] RAM_B_VS = 2'd2;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } elem_t;

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } coef_t;

  typedef struct packed {
    logic signed [47:0] im;
    logic signed [47:0] re;
  } wide_t;

  typedef enum logic [1:0] {
    OP_ROT = 2'd0,
    OP_MAC_FIRST = 2'd1,
    OP_MAC = 2'd2
  } lane_op_e;

  // effective sine of a rotation
  typedef enum logic [1:0] {
    S_PLAIN = 2'd0,
    S_CONJ = 2'd1,
    S_NEG = 2'd2,
    S_NEG_CONJ = 2'd3
  } s_mode_e;

  typedef enum logic [1:0] {
    COEF_PARAM = 2'd0,
    COEF_U = 2'd1,
    COEF_IMM = 2'd2
  } coef_src_e;

  typedef enum logic [1:0] {
    RED_NONE = 2'd0,
    RED_ALL = 2'd1,
    RED_HALVES = 2'd2
  } red_mode_e;

  typedef enum logic [2:0] {
    ROP_GIVENS = 3'd0,
    ROP_HOUSE_A = 3'd1,
    ROP_HOUSE_B = 3'd2,
    ROP_HU = 3'd3,
    ROP_MAG = 3'd4
  } rot_op_e;

  // result destination of a rotation-unit operation, carried in its tag
  localparam logic [1:0] RDEST_NONE = 2'd0;
  localparam logic [1:0] RDEST_PARAM = 2'd1;
  localparam logic [1:0] RDEST_U = 2'd2;

  typedef struct packed {
    logic [1:0] dest;
    logic [3:0] index;
    logic [1:0] job;
  } rot_tag_t;

  typedef struct packed {
    logic valid;
    rot_op_e op;
    rot_tag_t tag;
    wide_t x;
    wide_t y;
    elem_t e;
    logic signed [16:0] hu_re;
    logic signed [16:0] hu_im;
    logic [17:0] yd;
    logic [5:0] qd;
  } rot_req_t;

  typedef struct packed {
    logic valid;
    rot_op_e op;
    rot_tag_t tag;
    logic signed [17:0] c;
    coef_t s;
    elem_t r;
    logic signed [16:0] v0_re;
    logic signed [16:0] v0_im;
    logic signed [47:0] d2;
    logic [17:0] yd;
    logic [5:0] qd;
  } rot_resp_t;

  typedef struct packed {
    // stage 0: SRAM reads
    logic rd_a;
    logic [1:0] rd_a_ram;
    logic [5:0] rd_a_addr;
    logic rd_b;
    logic [1:0] rd_b_ram;
    logic [5:0] rd_b_addr;
    // stage ST_XBAR: crossbar and coefficients, sources 0-7 read register A, 8-15 B
    logic [LANES-1:0] lane_en;
    logic [LANES-1:0][3:0] x_sel;
    logic [LANES-1:0][3:0] y_sel;
    lane_op_e op;
    logic mac_conj;
    logic mac_coef;
    s_mode_e s_mode;
    coef_src_e coef_src;
    logic [LANES-1:0][3:0] coef_idx;
    logic [17:0] c_imm;
    // stage ST_RESULT: lane results into the write-back register
    logic wb_clear;
    logic [LANES-1:0] wb_en;
    logic [LANES-1:0][2:0] wb_slot;
    logic wb_ext_en;
    logic [2:0] wb_ext_slot;
    elem_t wb_ext_data;
    red_mode_e red_mode;
    // stage ST_WRITE: write the write-back register
    logic wr_wb0;
    logic [5:0] wr_wb0_addr;
    logic wr_wb1;
    logic [5:0] wr_wb1_addr;
    logic wr_vs;
    logic [5:0] wr_vs_addr;
    // stage ST_XBAR: push the read register of one port to the chain transmitter
    logic tx_push;
    logic tx_port_b;
    logic tx_last;
    // identifies the results of this micro-operation
    logic [7:0] tag;
  } uop_t;

endpackage
