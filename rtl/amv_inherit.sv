module amv_inherit
  import amv_pkg::*;
(
  input  logic             clk,
  input  logic             select_above,
  input  nbr_model_t       model_left,
  input  nbr_model_t       model_above,
  input  logic [4:0]       cu_x,
  input  logic [4:0]       cu_y,
  input  logic [2:0]       log2_w,
  input  logic [2:0]       log2_h,
  input  logic             merge,
  input  logic             six_param,
  input  logic [1:0]       inter_dir,
  input  logic [1:0]       ref_l0,
  input  logic [1:0]       ref_l1,
  output mv18_t [1:0][2:0] model_cp,
  output logic             model_six_param,
  output logic [2:0]       model_log2_w,
  output logic [2:0]       model_log2_h,
  input  mv18_t [1:0]      model_grad_h,
  input  mv18_t [1:0]      model_grad_v,
  output logic             cand_six_param,
  output logic [1:0]       cand_inter_dir,
  output logic [1:0]       cand_ref_l0,
  output logic [1:0]       cand_ref_l1,
  output mv18_t [1:0][2:0] cand_cp,
  output logic [1:0]       cand_offer
);

  function automatic logic signed [17:0] clip18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end
    if (value < -23'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // the gradient units are shared with the model setup
  nbr_model_t model;

  assign model = select_above ? model_above : model_left;
  assign model_cp = model.cp;
  assign model_six_param = model.six_param;
  assign model_log2_w = model.log2_w;
  assign model_log2_h = model.log2_h;

  // gradient stage. Model origins lie within -128 .. 128 in x and 0 .. 124 in y,
  // so the offsets from P0 fit 10 bits.
  logic              grad_valid;
  logic [1:0]        grad_inter_dir;
  logic [1:0]        grad_ref_l0;
  logic [1:0]        grad_ref_l1;
  logic              grad_six_param;
  mv18_t [1:0]       grad_v0;
  mv18_t [1:0]       grad_h;
  mv18_t [1:0]       grad_v;
  logic signed [9:0] offset_x;
  logic signed [9:0] offset_y;

  always_ff @(posedge clk) begin
    grad_valid <= model.valid;
    grad_inter_dir <= model.inter_dir;
    grad_ref_l0 <= model.ref_l0;
    grad_ref_l1 <= model.ref_l1;
    grad_six_param <= model.six_param;
    grad_v0[0] <= model.cp[0][0];
    grad_v0[1] <= model.cp[1][0];
    grad_h <= model_grad_h;
    grad_v <= model_grad_v;
    offset_x <= 10'($signed({1'b0, cu_x, 2'b00})) - model.origin_x;
    offset_y <= 10'($signed({1'b0, cu_y, 2'b00})) - model.origin_y;
  end

  // products, split at bit 5 of the offsets
  logic signed [5:0]  low_x;
  logic signed [5:0]  low_y;
  logic signed [4:0]  high_x;
  logic signed [4:0]  high_y;
  logic signed [17:0] start [2][2];
  logic signed [17:0] slope_h [2][2];
  logic signed [17:0] slope_v [2][2];
  logic signed [25:0] low_sum_next [2][2];
  logic signed [23:0] high_sum_next [2][2];

  assign low_x = $signed({1'b0, offset_x[4:0]});
  assign low_y = $signed({1'b0, offset_y[4:0]});
  assign high_x = offset_x[9:5];
  assign high_y = offset_y[9:5];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      start[list][0] = grad_v0[list].x;
      start[list][1] = grad_v0[list].y;
      slope_h[list][0] = grad_h[list].x;
      slope_h[list][1] = grad_h[list].y;
      slope_v[list][0] = grad_v[list].x;
      slope_v[list][1] = grad_v[list].y;
    end
  end

  // v0 << 7 with the rounding half of round7 folded in
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int c = 0; c < 2; c++) begin
        low_sum_next[list][c] = (26'(start[list][c]) <<< 7) + 26'sd64 + slope_h[list][c] * low_x + slope_v[list][c] * low_y;
        high_sum_next[list][c] = slope_h[list][c] * high_x + slope_v[list][c] * high_y;
      end
    end
  end

  logic               product_valid;
  logic [1:0]         product_inter_dir;
  logic [1:0]         product_ref_l0;
  logic [1:0]         product_ref_l1;
  logic               product_six_param;
  logic signed [25:0] low_sum [2][2];
  logic signed [23:0] high_sum [2][2];
  logic signed [17:0] product_slope_h [2][2];
  logic signed [17:0] product_slope_v [2][2];

  always_ff @(posedge clk) begin
    product_valid <= grad_valid;
    product_inter_dir <= grad_inter_dir;
    product_ref_l0 <= grad_ref_l0;
    product_ref_l1 <= grad_ref_l1;
    product_six_param <= grad_six_param;
    low_sum <= low_sum_next;
    high_sum <= high_sum_next;
    product_slope_h <= slope_h;
    product_slope_v <= slope_v;
  end

  // control points at P0, P1 = P0 + (W, 0) and P2 = P0 + (0, H)
  logic signed [29:0] point0 [2][2];
  logic signed [29:0] point1 [2][2];
  logic signed [29:0] point2 [2][2];
  logic signed [17:0] control [2][3][2];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int c = 0; c < 2; c++) begin
        point0[list][c] = 30'(low_sum[list][c]) + (30'(high_sum[list][c]) <<< 5);
        point1[list][c] = 30'(low_sum[list][c]) + (30'(high_sum[list][c]) <<< 5) + (30'(product_slope_h[list][c]) <<< log2_w);
        point2[list][c] = 30'(low_sum[list][c]) + (30'(high_sum[list][c]) <<< 5) + (30'(product_slope_v[list][c]) <<< log2_h);
        control[list][0][c] = clip18(23'(point0[list][c] >>> 7));
        control[list][1][c] = clip18(23'(point1[list][c] >>> 7));
        control[list][2][c] = clip18(23'(point2[list][c] >>> 7));
      end
    end
  end

  // candidate: lists the model lacks are 0, and so is point 2 of a 4-parameter result
  logic keep_point2;

  assign keep_point2 = merge ? product_six_param : six_param;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int k = 0; k < 3; k++) begin
        if (product_inter_dir[list] && (k < 2 || keep_point2)) begin
          cand_cp[list][k].x = control[list][k][0];
          cand_cp[list][k].y = control[list][k][1];
        end else begin
          cand_cp[list][k] = '0;
        end
      end
    end
  end

  assign cand_six_param = product_six_param;
  assign cand_inter_dir = product_inter_dir;
  assign cand_ref_l0 = product_inter_dir[0] ? product_ref_l0 : 2'd0;
  assign cand_ref_l1 = product_inter_dir[1] ? product_ref_l1 : 2'd0;

  // amvp takes a list only where the model's reference index is the target
  assign cand_offer[0] = product_valid & (merge | (inter_dir[0] & product_inter_dir[0] & (product_ref_l0 == ref_l0)));
  assign cand_offer[1] = product_valid & (merge | (inter_dir[1] & product_inter_dir[1] & (product_ref_l1 == ref_l1)));

endmodule
