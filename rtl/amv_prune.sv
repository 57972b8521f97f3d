module amv_prune
  import amv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  fill,
  input  logic                  merge,
  input  logic                  cand_six_param,
  input  logic [1:0]            cand_inter_dir,
  input  logic [1:0]            cand_ref_l0,
  input  logic [1:0]            cand_ref_l1,
  input  mv18_t [1:0][2:0]      cand_cp,
  input  logic [1:0]            cand_offer,
  output logic [4:0]            entry_six_param,
  output logic [4:0][1:0]       entry_inter_dir,
  output logic [4:0][1:0]       entry_ref_l0,
  output logic [4:0][1:0]       entry_ref_l1,
  output mv18_t [4:0][1:0][2:0] entry_cp
);

  // merge uses both halves of the five entries as one list. amvp keeps list X
  // in half X, and only entries 0 and 1 are read, so it needs no limit of its own.
  logic [1:0][4:0] held;
  logic [1:0][4:0] next_slot;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      next_slot[list] = held[list] ^ {held[list][3:0], 1'b1};
    end
  end

  // compare with every entry
  logic [4:0]      same_header;
  logic [1:0][4:0] same_points;
  logic            repeat_merge;
  logic [1:0]      repeated;
  logic [1:0]      insert;
  logic [1:0][4:0] write;

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      same_header[e] = {entry_six_param[e], entry_inter_dir[e], entry_ref_l0[e], entry_ref_l1[e]} == {cand_six_param, cand_inter_dir, cand_ref_l0, cand_ref_l1};
      same_points[0][e] = entry_cp[e][0] == cand_cp[0];
      same_points[1][e] = entry_cp[e][1] == cand_cp[1];
    end
  end

  assign repeat_merge = |(held[0] & same_header & same_points[0] & same_points[1]);
  assign repeated[0] = merge ? repeat_merge : |(held[0] & same_points[0]);
  assign repeated[1] = merge ? repeat_merge : |(held[1] & same_points[1]);

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      insert[list] = cand_offer[list] & ~repeated[list];
      write[list] = ({5{insert[list]}} & next_slot[list]) | ({5{fill}} & ~held[list]);
    end
  end

  // insertion and zero fill
  always_ff @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (write[0][e]) begin
        entry_six_param[e] <= cand_six_param;
        entry_inter_dir[e] <= cand_inter_dir;
        entry_ref_l0[e] <= cand_ref_l0;
        entry_ref_l1[e] <= cand_ref_l1;
        entry_cp[e][0] <= cand_cp[0];
      end
      if (write[1][e]) begin
        entry_cp[e][1] <= cand_cp[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held <= '0;
    end else begin
      held[0] <= held[0] | ({5{insert[0]}} & next_slot[0]);
      held[1] <= held[1] | ({5{insert[1]}} & next_slot[1]);
    end
  end

endmodule
