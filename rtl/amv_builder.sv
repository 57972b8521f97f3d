module amv_builder
  import amv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         build_valid,
  output logic         build_ready,
  input  build_in_t    build_in,
  output logic         list_done,
  output logic         builders_idle,
  output logic         ev_merge_index_error,
  output logic         cp_wr_en,
  output logic [5:0]   cp_wr_index,
  output logic [255:0] cp_wr_data,
  output logic         field_valid,
  input  logic         field_ready,
  output field_cu_t    field_cu
);

  // step k is the k-th cycle after the build transfer:
  //   1, 2     neighbour gradients (left, above), corners
  //   3, 4     inherited candidates into the candidate register
  //   4 to 11  compare and insert, one candidate a step
  //   12       zero fill, the list is complete at its end
  //   13, 14   selection and mvd, then gradients
  // cus that build no list go from the transfer straight to step 13
  logic        idle;
  logic        start;
  logic [14:1] step;

  assign start = build_valid & idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step[1] <= start & build_in.header.kind[1];
      step[12:2] <= step[11:1];
      step[13] <= step[12] | (start & ~build_in.header.kind[1]);
      step[14] <= step[13];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      field_valid <= step[14] | (field_valid & ~field_ready);
      idle <= ~(start | (|step) | (field_valid & ~field_ready));
    end
  end

  assign build_ready = idle;
  assign builders_idle = idle;

  // clock gates. The registers behind them have no load enable of their own,
  // so each gate is open only in the steps that load its registers.
  logic capture_enable;
  logic inherit_enable;
  logic construct_enable;
  logic setup_enable;
  logic capture_clk;
  logic inherit_clk;
  logic construct_clk;
  logic setup_clk;

  assign capture_enable = start;
  assign inherit_enable = |step[3:1];
  assign construct_enable = |step[12:1];
  assign setup_enable = |step[14:13];

  amv_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_en),
    .rst         (rst),
    .gclk        (capture_clk)
  );

  amv_clock_gate u_inherit_gate (
    .clk         (clk),
    .enable      (inherit_enable),
    .test_enable (test_en),
    .rst         (rst),
    .gclk        (inherit_clk)
  );

  amv_clock_gate u_construct_gate (
    .clk         (clk),
    .enable      (construct_enable),
    .test_enable (test_en),
    .rst         (rst),
    .gclk        (construct_clk)
  );

  amv_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (test_en),
    .rst         (rst),
    .gclk        (setup_clk)
  );

  // cu held for the whole build
  build_in_t cu;

  always_ff @(posedge capture_clk) begin
    cu <= build_in;
  end

  logic merge;
  logic affine;

  assign merge = cu.header.kind == KIND_MERGE;
  assign affine = cu.header.kind[1];

  // inherited candidates
  logic             inherit_six_param;
  logic [1:0]       inherit_inter_dir;
  logic [1:0]       inherit_ref_l0;
  logic [1:0]       inherit_ref_l1;
  mv18_t [1:0][2:0] inherit_cp;
  logic [1:0]       inherit_offer;

  mv18_t [1:0][2:0] neighbour_cp;
  logic             neighbour_six_param;
  logic [2:0]       neighbour_log2_w;
  logic [2:0]       neighbour_log2_h;
  mv18_t [1:0]      shared_grad_h;
  mv18_t [1:0]      shared_grad_v;

  amv_inherit u_inherit (
    .clk              (inherit_clk),
    .select_above     (step[2]),
    .model_left       (cu.model_left),
    .model_above      (cu.model_above),
    .cu_x             (cu.header.cu_x),
    .cu_y             (cu.header.cu_y),
    .log2_w           (cu.header.log2_w),
    .log2_h           (cu.header.log2_h),
    .merge            (merge),
    .six_param        (cu.header.six_param),
    .inter_dir        (cu.header.inter_dir),
    .ref_l0           (cu.header.ref_idx_l0),
    .ref_l1           (cu.header.ref_idx_l1),
    .model_cp         (neighbour_cp),
    .model_six_param  (neighbour_six_param),
    .model_log2_w     (neighbour_log2_w),
    .model_log2_h     (neighbour_log2_h),
    .model_grad_h     (shared_grad_h),
    .model_grad_v     (shared_grad_v),
    .cand_six_param   (inherit_six_param),
    .cand_inter_dir   (inherit_inter_dir),
    .cand_ref_l0      (inherit_ref_l0),
    .cand_ref_l1      (inherit_ref_l1),
    .cand_cp          (inherit_cp),
    .cand_offer       (inherit_offer)
  );

  // constructed candidates, one a step
  logic             cand_six_param;
  logic [1:0]       cand_inter_dir;
  logic [1:0]       cand_ref_l0;
  logic [1:0]       cand_ref_l1;
  mv18_t [1:0][2:0] cand_cp;
  logic [1:0]       cand_offer;

  amv_construct u_construct (
    .clk               (construct_clk),
    .nbr               (cu.nbr),
    .collocated        (cu.payload[69:0]),
    .merge             (merge),
    .six_param         (cu.header.six_param),
    .inter_dir         (cu.header.inter_dir),
    .ref_l0            (cu.header.ref_idx_l0),
    .ref_l1            (cu.header.ref_idx_l1),
    .log2_w            (cu.header.log2_w),
    .log2_h            (cu.header.log2_h),
    .bipred_zero       (cu.bipred_zero),
    .take_inherit      (step[3] | step[4]),
    .combination       (step[10:5]),
    .inherit_six_param (inherit_six_param),
    .inherit_inter_dir (inherit_inter_dir),
    .inherit_ref_l0    (inherit_ref_l0),
    .inherit_ref_l1    (inherit_ref_l1),
    .inherit_cp        (inherit_cp),
    .inherit_offer     (inherit_offer),
    .cand_six_param    (cand_six_param),
    .cand_inter_dir    (cand_inter_dir),
    .cand_ref_l0       (cand_ref_l0),
    .cand_ref_l1       (cand_ref_l1),
    .cand_cp           (cand_cp),
    .cand_offer        (cand_offer)
  );

  // list
  logic [4:0]            entry_six_param;
  logic [4:0][1:0]       entry_inter_dir;
  logic [4:0][1:0]       entry_ref_l0;
  logic [4:0][1:0]       entry_ref_l1;
  mv18_t [4:0][1:0][2:0] entry_cp;

  amv_prune u_prune (
    .clk             (construct_clk),
    .rst             (rst),
    .clear           (step[1]),
    .fill            (step[12]),
    .merge           (merge),
    .cand_six_param  (cand_six_param),
    .cand_inter_dir  (cand_inter_dir),
    .cand_ref_l0     (cand_ref_l0),
    .cand_ref_l1     (cand_ref_l1),
    .cand_cp         (cand_cp),
    .cand_offer      (cand_offer),
    .entry_six_param (entry_six_param),
    .entry_inter_dir (entry_inter_dir),
    .entry_ref_l0    (entry_ref_l0),
    .entry_ref_l1    (entry_ref_l1),
    .entry_cp        (entry_cp)
  );

  // model setup
  logic             model_six_param;
  logic [1:0]       model_inter_dir;
  logic [1:0]       model_ref_l0;
  logic [1:0]       model_ref_l1;
  mv18_t [1:0][2:0] model_cp;
  mv18_t [1:0]      grad_h;
  mv18_t [1:0]      grad_v;

  amv_setup u_setup (
    .clk             (setup_clk),
    .entry_six_param (entry_six_param),
    .entry_inter_dir (entry_inter_dir),
    .entry_ref_l0    (entry_ref_l0),
    .entry_ref_l1    (entry_ref_l1),
    .entry_cp        (entry_cp),
    .kind            (cu.header.kind),
    .six_param       (cu.header.six_param),
    .merge_idx       (cu.header.merge_idx),
    .inter_dir       (cu.header.inter_dir),
    .ref_idx_l0      (cu.header.ref_idx_l0),
    .ref_idx_l1      (cu.header.ref_idx_l1),
    .amvp_sel_l0     (cu.header.amvp_sel_l0),
    .amvp_sel_l1     (cu.header.amvp_sel_l1),
    .payload         (cu.payload),
    .model_six_param (model_six_param),
    .model_inter_dir (model_inter_dir),
    .model_ref_l0    (model_ref_l0),
    .model_ref_l1    (model_ref_l1),
    .model_cp        (model_cp),
    .grad_h_next     (shared_grad_h),
    .grad_v_next     (shared_grad_v),
    .grad_h          (grad_h),
    .grad_v          (grad_v)
  );

  // gradients: neighbour models in steps 1 and 2, the selected model in step 14
  logic       gradient_for_setup;
  logic       gradient_six_param;
  logic [2:0] gradient_log2_w;
  logic [2:0] gradient_log2_h;

  assign gradient_for_setup = step[14];
  assign gradient_six_param = gradient_for_setup ? model_six_param : neighbour_six_param;
  assign gradient_log2_w = gradient_for_setup ? cu.header.log2_w : neighbour_log2_w;
  assign gradient_log2_h = gradient_for_setup ? cu.header.log2_h : neighbour_log2_h;

  for (genvar list = 0; list < 2; list++) begin : g_gradient
    amv_gradient u_gradient (
      .v0        (gradient_for_setup ? model_cp[list][0] : neighbour_cp[list][0]),
      .v1        (gradient_for_setup ? model_cp[list][1] : neighbour_cp[list][1]),
      .v2        (gradient_for_setup ? model_cp[list][2] : neighbour_cp[list][2]),
      .six_param (gradient_six_param),
      .log2_w    (gradient_log2_w),
      .log2_h    (gradient_log2_h),
      .grad_h    (shared_grad_h[list]),
      .grad_v    (shared_grad_v[list])
    );
  end

  // affine cu index of the ctu, list done, merge index error
  logic [5:0] affine_count;
  logic [5:0] index_now;

  assign index_now = cu.header.first_ctu ? 6'd0 : affine_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      affine_count <= '0;
      cp_wr_index <= '0;
      cp_wr_en <= 1'b0;
      list_done <= 1'b0;
      ev_merge_index_error <= 1'b0;
    end else begin
      if (step[13]) begin
        affine_count <= index_now + 6'(affine);
        cp_wr_index <= affine ? index_now : 6'd0;
      end
      cp_wr_en <= step[13] & affine;
      list_done <= step[12];
      ev_merge_index_error <= step[13] & merge & (cu.header.merge_idx > 3'd4);
    end
  end

  assign cp_wr_data = {17'd0, model_ref_l1, model_ref_l0, model_inter_dir, model_six_param, cu.header.log2_h, cu.header.log2_w, cu.header.cu_y, cu.header.cu_x, model_cp};

  // field generator hand-over. Every field comes straight from a register that
  // holds until the next build transfer, which waits for this hand-over.
  always_comb begin
    field_cu.kind = cu.header.kind;
    field_cu.inter_dir = model_inter_dir;
    field_cu.ref_l0 = model_ref_l0;
    field_cu.ref_l1 = model_ref_l1;
    field_cu.six_param = model_six_param;
    field_cu.sub8 = cu.header.sub8;
    field_cu.cu_x = cu.header.cu_x;
    field_cu.cu_y = cu.header.cu_y;
    field_cu.log2_w = cu.header.log2_w;
    field_cu.log2_h = cu.header.log2_h;
    field_cu.cp_index = cp_wr_index;
    field_cu.ctu_col = cu.ctu_col;
    field_cu.ctu_parity = cu.ctu_parity;
    field_cu.last_ctu = cu.header.last_ctu;
    field_cu.last_row = cu.last_row;
    field_cu.ctu_columns = cu.ctu_columns;
    field_cu.v0[0] = model_cp[0][0];
    field_cu.v0[1] = model_cp[1][0];
    field_cu.grad_h = grad_h;
    field_cu.grad_v = grad_v;
  end

endmodule
