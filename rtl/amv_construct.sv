module amv_construct
  import amv_pkg::*;
(
  input  logic             clk,
  input  nbr_t [6:0]       nbr,
  input  logic [69:0]      collocated,
  input  logic             merge,
  input  logic             six_param,
  input  logic [1:0]       inter_dir,
  input  logic [1:0]       ref_l0,
  input  logic [1:0]       ref_l1,
  input  logic [2:0]       log2_w,
  input  logic [2:0]       log2_h,
  input  logic             bipred_zero,
  input  logic             take_inherit,
  input  logic [5:0]       combination,
  input  logic             inherit_six_param,
  input  logic [1:0]       inherit_inter_dir,
  input  logic [1:0]       inherit_ref_l0,
  input  logic [1:0]       inherit_ref_l1,
  input  mv18_t [1:0][2:0] inherit_cp,
  input  logic [1:0]       inherit_offer,
  output logic             cand_six_param,
  output logic [1:0]       cand_inter_dir,
  output logic [1:0]       cand_ref_l0,
  output logic [1:0]       cand_ref_l1,
  output mv18_t [1:0][2:0] cand_cp,
  output logic [1:0]       cand_offer
);

  function automatic logic signed [17:0] clip18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'sd131071;
    end
    if (value < -24'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  typedef struct packed {
    logic [1:0]  inter_dir;
    logic [1:0]  ref_l0;
    logic [1:0]  ref_l1;
    mv18_t [1:0] mv;
  } corner_t;

  // corner groups: B2 B3 A2, B1 B0, A1 A0
  localparam int GROUP_SIZE [3] = '{3, 2, 2};
  localparam int GROUP [3][3] = '{'{POS_B2, POS_B3, POS_A2}, '{POS_B1, POS_B0, 0}, '{POS_A1, POS_A0, 0}};

  // merge takes the first inter position, amvp the first one on the target reference
  logic [1:0] qualify [7];

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      if (merge) begin
        qualify[p] = {2{|nbr[p].inter_dir}};
      end else begin
        qualify[p][0] = inter_dir[0] & nbr[p].inter_dir[0] & (nbr[p].ref_l0 == ref_l0);
        qualify[p][1] = inter_dir[1] & nbr[p].inter_dir[1] & (nbr[p].ref_l1 == ref_l1);
      end
    end
  end

  corner_t corner_next [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      corner_next[k] = '0;
      for (int list = 0; list < 2; list++) begin
        for (int i = GROUP_SIZE[k] - 1; i >= 0; i--) begin
          if (qualify[GROUP[k][i]][list]) begin
            corner_next[k].inter_dir[list] = nbr[GROUP[k][i]].inter_dir[list];
            corner_next[k].mv[list] = list == 0 ? nbr[GROUP[k][i]].mv_l0 : nbr[GROUP[k][i]].mv_l1;
            if (list == 0) begin
              corner_next[k].ref_l0 = nbr[GROUP[k][i]].ref_l0;
            end else begin
              corner_next[k].ref_l1 = nbr[GROUP[k][i]].ref_l1;
            end
          end
        end
      end
    end
  end

  corner_t stored [3];
  corner_t corner [4];

  always_ff @(posedge clk) begin
    stored <= corner_next;
  end

  // collocated corner from the descriptor
  always_comb begin
    corner[0] = stored[0];
    corner[1] = stored[1];
    corner[2] = stored[2];
    corner[3].inter_dir = {collocated[35], collocated[0]};
    corner[3].ref_l0 = collocated[2:1];
    corner[3].ref_l1 = collocated[37:36];
    corner[3].mv[0].x = {collocated[18:3], 2'b00};
    corner[3].mv[0].y = {collocated[34:19], 2'b00};
    corner[3].mv[1].x = {collocated[53:38], 2'b00};
    corner[3].mv[1].y = {collocated[69:54], 2'b00};
  end

  // combination 6: point 1 from C2 - C0 turned by 90 degrees, registered ahead of its step
  logic [3:0]         rotation_shift;
  logic signed [18:0] rotation_difference [2][2];
  logic signed [29:0] rotation_scaled [2][2];
  mv18_t [1:0]        rotated_next;
  mv18_t [1:0]        rotated;

  assign rotation_shift = 4'd7 + 4'(log2_w) - 4'(log2_h);

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      rotation_difference[list][0] = 19'(corner[2].mv[list].y) - 19'(corner[0].mv[list].y);
      rotation_difference[list][1] = 19'(corner[0].mv[list].x) - 19'(corner[2].mv[list].x);
      for (int c = 0; c < 2; c++) begin
        rotation_scaled[list][c] = (30'(rotation_difference[list][c]) <<< rotation_shift) + 30'sd64;
      end
      rotated_next[list].x = clip18(24'(corner[0].mv[list].x) + 24'(rotation_scaled[list][0] >>> 7));
      rotated_next[list].y = clip18(24'(corner[0].mv[list].y) + 24'(rotation_scaled[list][1] >>> 7));
    end
  end

  always_ff @(posedge clk) begin
    rotated <= rotated_next;
  end

  // reference indices equal between corners
  logic [1:0] same01;
  logic [1:0] same02;
  logic [1:0] same03;
  logic [1:0] same12;
  logic [1:0] same13;
  logic [1:0] has [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has[k] = corner[k].inter_dir;
    end
  end

  assign same01 = {corner[0].ref_l1 == corner[1].ref_l1, corner[0].ref_l0 == corner[1].ref_l0};
  assign same02 = {corner[0].ref_l1 == corner[2].ref_l1, corner[0].ref_l0 == corner[2].ref_l0};
  assign same03 = {corner[0].ref_l1 == corner[3].ref_l1, corner[0].ref_l0 == corner[3].ref_l0};
  assign same12 = {corner[1].ref_l1 == corner[2].ref_l1, corner[1].ref_l0 == corner[2].ref_l0};
  assign same13 = {corner[1].ref_l1 == corner[3].ref_l1, corner[1].ref_l0 == corner[3].ref_l0};

  // usable lists of the step
  logic [1:0] usable;

  always_comb begin
    usable = '0;
    if (merge) begin
      unique case (1'b1)
        combination[0]: usable = has[0] & has[1] & has[2] & same01 & same02;
        combination[1]: usable = has[0] & has[1] & has[3] & same01 & same03;
        combination[2]: usable = has[0] & has[2] & has[3] & same02 & same03;
        combination[3]: usable = has[1] & has[2] & has[3] & same12 & same13;
        combination[4]: usable = has[0] & has[1] & same01;
        combination[5]: usable = has[0] & has[2] & same02;
        default: usable = '0;
      endcase
    end else begin
      unique case (1'b1)
        combination[0]: usable = has[0] & has[1] & (has[2] | {2{~six_param}});
        combination[1]: usable = has[0];
        combination[2]: usable = has[1];
        combination[3]: usable = has[2];
        default: usable = '0;
      endcase
    end
  end

  // merge combinations 2 to 4 need one sum a point: a + b - c
  mv18_t [1:0] sum;
  mv18_t [1:0] sum_a;
  mv18_t [1:0] sum_b;
  mv18_t [1:0] sum_c;

  assign sum_a = combination[3] ? corner[1].mv : corner[3].mv;
  assign sum_b = combination[3] ? corner[2].mv : corner[0].mv;
  assign sum_c = combination[1] ? corner[1].mv : (combination[2] ? corner[2].mv : corner[3].mv);

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      sum[list].x = clip18(24'(sum_a[list].x) + 24'(sum_b[list].x) - 24'(sum_c[list].x));
      sum[list].y = clip18(24'(sum_a[list].y) + 24'(sum_b[list].y) - 24'(sum_c[list].y));
    end
  end

  // control points of the step
  mv18_t [1:0][2:0] point;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      point[list][0] = corner[0].mv[list];
      point[list][1] = corner[1].mv[list];
      point[list][2] = corner[2].mv[list];
      if (merge) begin
        if (combination[3]) begin
          point[list][0] = sum[list];
        end
        if (combination[2]) begin
          point[list][1] = sum[list];
        end
        if (combination[5]) begin
          point[list][1] = rotated[list];
        end
        if (combination[1]) begin
          point[list][2] = sum[list];
        end
        if (combination[4] || combination[5]) begin
          point[list][2] = '0;
        end
      end else begin
        if (combination[1]) begin
          point[list] = {3{corner[0].mv[list]}};
        end
        if (combination[2]) begin
          point[list] = {3{corner[1].mv[list]}};
        end
        if (combination[3]) begin
          point[list] = {3{corner[2].mv[list]}};
        end
        if (!six_param) begin
          point[list][2] = '0;
        end
      end
      if (!usable[list]) begin
        point[list] = '0;
      end
    end
  end

  // header, with the zero candidate where no combination is up
  logic       step_six_param;
  logic [1:0] step_inter_dir;
  logic [1:0] step_ref_l0;
  logic [1:0] step_ref_l1;
  logic [1:0] step_offer;

  always_comb begin
    step_six_param = |combination[3:0];
    step_inter_dir = usable;
    step_ref_l0 = combination[3] ? corner[1].ref_l0 : corner[0].ref_l0;
    step_ref_l1 = combination[3] ? corner[1].ref_l1 : corner[0].ref_l1;
    if (!usable[0]) begin
      step_ref_l0 = '0;
    end
    if (!usable[1]) begin
      step_ref_l1 = '0;
    end
    if (~|combination) begin
      step_inter_dir = {bipred_zero, 1'b1};
    end
    step_offer = merge ? {2{|usable}} : usable;
  end

  // candidate register
  always_ff @(posedge clk) begin
    if (take_inherit) begin
      cand_six_param <= inherit_six_param;
      cand_inter_dir <= inherit_inter_dir;
      cand_ref_l0 <= inherit_ref_l0;
      cand_ref_l1 <= inherit_ref_l1;
      cand_cp <= inherit_cp;
      cand_offer <= inherit_offer;
    end else begin
      cand_six_param <= step_six_param;
      cand_inter_dir <= step_inter_dir;
      cand_ref_l0 <= step_ref_l0;
      cand_ref_l1 <= step_ref_l1;
      cand_cp <= point;
      cand_offer <= step_offer;
    end
  end

endmodule
