package amv_pkg;

  // mv formats
  typedef struct packed {
    logic signed [17:0] y;
    logic signed [17:0] x;
  } mv18_t;

  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } mv16_t;

  // descriptor header
  typedef struct packed {
    logic [13:0] reserved;
    logic        last_ctu;
    logic        first_ctu;
    logic        first_pic;
    logic        sub8;
    logic        amvp_sel_l1;
    logic        amvp_sel_l0;
    logic [1:0]  ref_idx_l1;
    logic [1:0]  ref_idx_l0;
    logic [1:0]  inter_dir;
    logic [2:0]  merge_idx;
    logic        six_param;
    logic [1:0]  kind;
    logic [2:0]  log2_h;
    logic [2:0]  log2_w;
    logic [4:0]  cu_y;
    logic [4:0]  cu_x;
  } header_t;

  localparam logic [1:0] KIND_INTRA = 2'd0;
  localparam logic [1:0] KIND_TRANS = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;
  localparam logic [1:0] KIND_AMVP = 2'd3;

  // motion of one neighbour position, mvs taken up to 1/16 sample
  typedef struct packed {
    logic        affine;
    mv18_t       mv_l1;
    mv18_t       mv_l0;
    logic [1:0]  ref_l1;
    logic [1:0]  ref_l0;
    logic [1:0]  inter_dir;
  } nbr_t;

  // model of a neighbouring affine cu, origin relative to the current ctu
  typedef struct packed {
    logic               valid;
    logic [1:0]         inter_dir;
    logic [1:0]         ref_l0;
    logic [1:0]         ref_l1;
    logic               six_param;
    logic [2:0]         log2_w;
    logic [2:0]         log2_h;
    logic signed [9:0]  origin_x;
    logic signed [9:0]  origin_y;
    mv18_t [1:0][2:0]   cp;
  } nbr_model_t;

  // cu as handed from the fetch to the builders
  typedef struct packed {
    logic [5:0]         ctu_col;
    logic               ctu_parity;
    logic               last_row;
    logic [4:0]         ctu_columns;
    header_t            header;
    logic [143:0]       payload;
    logic               bipred_zero;
    nbr_t [6:0]         nbr;
    nbr_model_t         model_left;
    nbr_model_t         model_above;
  } build_in_t;

  localparam int POS_A0 = 0;
  localparam int POS_A1 = 1;
  localparam int POS_A2 = 2;
  localparam int POS_B0 = 3;
  localparam int POS_B1 = 4;
  localparam int POS_B2 = 5;
  localparam int POS_B3 = 6;

  // cu as handed from the model setup to the field generator
  typedef struct packed {
    logic [1:0]         kind;
    logic [1:0]         inter_dir;
    logic [1:0]         ref_l0;
    logic [1:0]         ref_l1;
    logic               six_param;
    logic               sub8;
    logic [4:0]         cu_x;
    logic [4:0]         cu_y;
    logic [2:0]         log2_w;
    logic [2:0]         log2_h;
    logic [5:0]         cp_index;
    logic [5:0]         ctu_col;
    logic               ctu_parity;
    logic               last_ctu;
    logic               last_row;
    logic [4:0]         ctu_columns;
    mv18_t [1:0]        v0;
    mv18_t [1:0]        grad_h;
    mv18_t [1:0]        grad_v;
  } field_cu_t;

endpackage
