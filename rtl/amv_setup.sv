module amv_setup
  import amv_pkg::*;
(
  input  logic                  clk,
  input  logic [4:0]            entry_six_param,
  input  logic [4:0][1:0]       entry_inter_dir,
  input  logic [4:0][1:0]       entry_ref_l0,
  input  logic [4:0][1:0]       entry_ref_l1,
  input  mv18_t [4:0][1:0][2:0] entry_cp,
  input  logic [1:0]            kind,
  input  logic                  six_param,
  input  logic [2:0]            merge_idx,
  input  logic [1:0]            inter_dir,
  input  logic [1:0]            ref_idx_l0,
  input  logic [1:0]            ref_idx_l1,
  input  logic                  amvp_sel_l0,
  input  logic                  amvp_sel_l1,
  input  logic [143:0]          payload,
  output logic                  model_six_param,
  output logic [1:0]            model_inter_dir,
  output logic [1:0]            model_ref_l0,
  output logic [1:0]            model_ref_l1,
  output mv18_t [1:0][2:0]      model_cp,
  input  mv18_t [1:0]           grad_h_next,
  input  mv18_t [1:0]           grad_v_next,
  output mv18_t [1:0]           grad_h,
  output mv18_t [1:0]           grad_v
);

  function automatic logic signed [17:0] clip18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'sd131071;
    end
    if (value < -20'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  logic merge;
  logic amvp;
  logic translational;

  assign merge = kind == KIND_MERGE;
  assign amvp = kind == KIND_AMVP;
  assign translational = kind == KIND_TRANS;

  // candidate selection, a merge index above 4 takes entry 4
  logic       pick_last;
  logic [1:0] pick [2];

  assign pick_last = merge & merge_idx[2];
  assign pick[0] = merge ? merge_idx[1:0] : {1'b0, amvp_sel_l0};
  assign pick[1] = merge ? merge_idx[1:0] : {1'b0, amvp_sel_l1};

  logic             chosen_six_param;
  logic [1:0]       chosen_inter_dir;
  logic [1:0]       chosen_ref_l0;
  logic [1:0]       chosen_ref_l1;
  mv18_t [1:0][2:0] chosen;

  always_comb begin
    chosen_six_param = pick_last ? entry_six_param[4] : entry_six_param[{1'b0, pick[0]}];
    chosen_inter_dir = pick_last ? entry_inter_dir[4] : entry_inter_dir[{1'b0, pick[0]}];
    chosen_ref_l0 = pick_last ? entry_ref_l0[4] : entry_ref_l0[{1'b0, pick[0]}];
    chosen_ref_l1 = pick_last ? entry_ref_l1[4] : entry_ref_l1[{1'b0, pick[0]}];
    for (int list = 0; list < 2; list++) begin
      chosen[list] = pick_last ? entry_cp[4][list] : entry_cp[{1'b0, pick[list]}][list];
    end
  end

  // mvd addition, and the translational mv taken up
  mv18_t [1:0][2:0] offset;
  mv18_t [1:0][2:0] added;
  mv18_t [1:0]      translation;
  mv18_t [1:0][2:0] model_cp_next;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      translation[list].x = {payload[32 * list +: 16], 2'b00};
      translation[list].y = {payload[32 * list + 16 +: 16], 2'b00};
      for (int k = 0; k < 3; k++) begin
        offset[list][k].x = amvp ? {{4{payload[72 * list + 24 * k + 11]}}, payload[72 * list + 24 * k +: 12], 2'b00} : '0;
        offset[list][k].y = amvp ? {{4{payload[72 * list + 24 * k + 23]}}, payload[72 * list + 24 * k + 12 +: 12], 2'b00} : '0;
        added[list][k].x = clip18(20'(chosen[list][k].x) + 20'(offset[list][k].x));
        added[list][k].y = clip18(20'(chosen[list][k].y) + 20'(offset[list][k].y));
        model_cp_next[list][k] = '0;
        if (merge || (amvp && inter_dir[list] && (k < 2 || six_param))) begin
          model_cp_next[list][k] = added[list][k];
        end
        // v1 = v0 gives gradients of 0
        if (translational && inter_dir[list] && k < 2) begin
          model_cp_next[list][k] = translation[list];
        end
      end
    end
  end

  logic       intra;
  logic [1:0] descriptor_dir;

  assign intra = kind == KIND_INTRA;
  assign descriptor_dir = intra ? 2'b00 : inter_dir;

  always_ff @(posedge clk) begin
    model_six_param <= merge ? chosen_six_param : amvp & six_param;
    model_inter_dir <= merge ? chosen_inter_dir : descriptor_dir;
    model_ref_l0 <= merge ? chosen_ref_l0 : (descriptor_dir[0] ? ref_idx_l0 : 2'd0);
    model_ref_l1 <= merge ? chosen_ref_l1 : (descriptor_dir[1] ? ref_idx_l1 : 2'd0);
    model_cp <= model_cp_next;
  end

  // gradients from the shared units
  always_ff @(posedge clk) begin
    grad_h <= grad_h_next;
    grad_v <= grad_v_next;
  end

endmodule
