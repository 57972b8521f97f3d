module amv_writeback
  import amv_pkg::*;
#(
  parameter int POOL = 3
) (
  input  logic               clk,
  input  logic               rst,

  // cu context at its first quad
  input  logic               cu_start,
  input  logic               cu_affine,
  input  logic [1:0]         cu_inter_dir,
  input  logic [1:0]         cu_ref_l0,
  input  logic [1:0]         cu_ref_l1,
  input  logic               cu_six_param,
  input  logic               cu_sub8,
  input  logic [4:0]         cu_x,
  input  logic [2:0]         cu_log2_w,
  input  logic [5:0]         cu_cp_index,
  input  logic [5:0]         cu_ctu_col,
  input  logic               cu_ctu_parity,
  input  logic               cu_last_ctu,
  input  logic               cu_last_row,
  input  logic [4:0]         cu_ctu_columns,

  // end of a ctu whose last cu lay outside the picture
  input  logic               carried_end,
  input  logic [5:0]         end_ctu_col,
  input  logic               end_last_row,
  input  logic [4:0]         end_columns,

  // edge quads
  input  logic               edge_valid,
  input  mv16_t [3:0][1:0]   edge_mv,
  input  logic [3:0]         edge_right,
  input  logic [3:0]         edge_bottom,
  input  logic [3:0]         edge_quad_x,
  input  logic [3:0]         edge_quad_y,
  input  logic               edges_pending,
  output logic [1:0]         pool_free,
  output logic               pool_empty,

  // neighbour reads
  input  logic [3:0]         fs_rd_en,
  input  logic [3:0][7:0]    fs_rd_addr,
  input  logic [3:0]         ls_rd_en,
  input  logic [3:0][7:0]    ls_rd_addr,

  // bank macros
  output logic [3:0]         fmv_en,
  output logic [3:0]         fmv_we,
  output logic [3:0][7:0]    fmv_addr,
  output logic [3:0][63:0]   fmv_wdata,
  output logic [3:0]         fref_en,
  output logic [3:0]         fref_we,
  output logic [3:0][7:0]    fref_addr,
  output logic [3:0][31:0]   fref_wdata,
  output logic [3:0]         ls_en,
  output logic [3:0]         ls_we,
  output logic [3:0][7:0]    ls_addr,
  output logic [3:0][127:0]  ls_wdata,
  input  logic [1:0][63:0]   copy_mv_rdata,
  input  logic [1:0][22:0]   copy_ref_rdata,
  input  logic [3:0][90:0]   ls_rdata,

  // fetch side
  output logic [127:0]       held_b2,
  output logic [127:0]       held_c0,
  output logic               wb_edges_done,
  output logic               wb_copy_done
);

  // words of the cu whose edges are queued
  logic [22:0] reference_word;
  logic [26:0] line_high;
  logic        sub8;
  logic        right_at_31;
  logic        parity;

  always_ff @(posedge clk) begin
    if (cu_start) begin
      reference_word <= {cu_six_param & cu_affine, cu_log2_w, cu_x, cu_sub8, cu_cp_index & {6{cu_affine}}, cu_affine, cu_inter_dir, cu_ref_l1 & {2{cu_inter_dir[1]}}, cu_ref_l0 & {2{cu_inter_dir[0]}}};
      line_high <= {cu_cp_index & {6{cu_affine}}, cu_ctu_col, cu_x[4:1], cu_log2_w, cu_six_param & cu_affine, cu_affine, cu_inter_dir, cu_ref_l1 & {2{cu_inter_dir[1]}}, cu_ref_l0 & {2{cu_inter_dir[0]}}};
      sub8 <= cu_sub8;
      right_at_31 <= {1'b0, cu_x} + (6'd1 << (cu_log2_w - 3'd2)) == 6'd32;
      parity <= cu_ctu_parity;
    end
  end

  // edge quad pool
  logic [POOL-1:0]        slot_valid;
  mv16_t [1:0]            slot_mv [POOL][4];
  logic [3:0][3:0]        slot_field [POOL];
  logic [3:0]             slot_line [POOL];
  logic [3:0]             slot_x [POOL];
  logic [3:0]             slot_y [POOL];

  logic [$clog2(POOL)-1:0] free_slot;
  logic [3:0][3:0]         new_field;
  logic [3:0]              new_line;

  always_comb begin
    free_slot = '0;
    for (int j = POOL - 1; j >= 0; j--) begin
      if (!slot_valid[j]) begin
        free_slot = $clog2(POOL)'(j);
      end
    end

    pool_free = '0;
    for (int j = 0; j < POOL; j++) begin
      pool_free = pool_free + {1'b0, ~slot_valid[j]};
    end

    // edge units by bank
    for (int k = 0; k < 4; k++) begin
      logic edge_unit;
      logic odd_sum;

      edge_unit = edge_right[k] | edge_bottom[k];
      if (sub8) begin
        odd_sum = k == 1 || k == 2;
        new_field[1][k] = edge_right[k];
        new_field[2][k] = edge_bottom[k];
        new_field[3][k] = edge_unit & ~odd_sum;
        new_field[0][k] = edge_unit & odd_sum;
      end else begin
        // lane 0 holds the unit with both coordinates even, which is never stored
        odd_sum = edge_quad_x[0] ^ edge_quad_y[0];
        new_field[1][k] = edge_unit & k == 1;
        new_field[2][k] = edge_unit & k == 2;
        new_field[3][k] = edge_unit & k == 3 & ~odd_sum;
        new_field[0][k] = edge_unit & k == 3 & odd_sum;
      end
    end

    // column-set unit y sits in line bank (y + 2) mod 4
    for (int l = 0; l < 4; l++) begin
      if (sub8) begin
        new_line[l] = right_at_31 & edge_right[l < 2 ? 3 : 1];
      end else begin
        new_line[l] = right_at_31 & edge_right[l % 2 == 0 ? 1 : 3] & (edge_quad_y[0] == (l < 2));
      end
    end
  end

  assign pool_empty = slot_valid == '0;

  // field banks: fetch read, row copy read, then edge writes
  logic [3:0]                        field_want;
  logic [3:0]                        field_grant;
  logic [3:0][$clog2(POOL)-1:0]      field_slot;
  logic [3:0][1:0]                   field_lane;
  logic [3:0][7:0]                   field_address;
  logic [3:0][63:0]                  field_data;
  logic [1:0]                        copy_field_read;
  logic [1:0][7:0]                   copy_field_address;
  logic                              field_block;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] lanes;

      field_want[b] = 1'b0;
      field_slot[b] = '0;
      for (int j = POOL - 1; j >= 0; j--) begin
        if (slot_valid[j] && slot_field[j][b] != 4'd0) begin
          field_want[b] = 1'b1;
          field_slot[b] = $clog2(POOL)'(j);
        end
      end

      lanes = slot_field[field_slot[b]][b];
      field_lane[b] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (lanes[k]) begin
          field_lane[b] = 2'(k);
        end
      end

      if (sub8) begin
        field_address[b] = {slot_y[field_slot[b]][2:0], field_lane[b][1], slot_x[field_slot[b]][2:0], field_lane[b][0]};
      end else begin
        field_address[b] = {slot_y[field_slot[b]], slot_x[field_slot[b]]};
      end
      field_data[b] = slot_mv[field_slot[b]][field_lane[b]];
      field_grant[b] = field_want[b] & ~fs_rd_en[b] & ~field_block;
    end
  end

  // line banks: fetch read, column-set writes, then capture and copy
  logic [3:0]                        line_want;
  logic [3:0]                        line_grant;
  logic [3:0][$clog2(POOL)-1:0]      line_slot;
  logic [3:0][7:0]                   line_address;
  logic [3:0][90:0]                  line_data;
  logic [3:0]                        copy_line_enable;
  logic [3:0]                        copy_line_write;
  logic [3:0][7:0]                   copy_line_address;
  logic [3:0][90:0]                  copy_line_wdata;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] lane;
      logic [2:0] row;

      line_want[l] = 1'b0;
      line_slot[l] = '0;
      for (int j = POOL - 1; j >= 0; j--) begin
        if (slot_valid[j] && slot_line[j][l]) begin
          line_want[l] = 1'b1;
          line_slot[l] = $clog2(POOL)'(j);
        end
      end

      if (sub8) begin
        lane = l < 2 ? 2'd3 : 2'd1;
        row = slot_y[line_slot[l]][2:0];
      end else begin
        lane = l % 2 == 0 ? 2'd1 : 2'd3;
        row = slot_y[line_slot[l]][3:1];
      end
      line_address[l] = {4'hf, parity, row};
      line_data[l] = {line_high, slot_mv[line_slot[l]][lane]};
      line_grant[l] = line_want[l] & ~ls_rd_en[l];
    end
  end

  // pool update
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < POOL; j++) begin
        logic [3:0][3:0] field_left;
        logic [3:0]      line_left;

        field_left = slot_field[j];
        line_left = slot_line[j];
        for (int b = 0; b < 4; b++) begin
          if (field_grant[b] && field_slot[b] == $clog2(POOL)'(j)) begin
            field_left[b][field_lane[b]] = 1'b0;
          end
          if (line_grant[b] && line_slot[b] == $clog2(POOL)'(j)) begin
            line_left[b] = 1'b0;
          end
        end

        if (edge_valid && free_slot == $clog2(POOL)'(j)) begin
          slot_valid[j] <= 1'b1;
          slot_field[j] <= new_field;
          slot_line[j] <= new_line;
        end else begin
          slot_valid[j] <= slot_valid[j] & ((field_left != '0) | (line_left != '0));
          slot_field[j] <= field_left;
          slot_line[j] <= line_left;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < POOL; j++) begin
      if (edge_valid && free_slot == $clog2(POOL)'(j)) begin
        for (int k = 0; k < 4; k++) begin
          slot_mv[j][k] <= edge_mv[k];
        end
        slot_x[j] <= edge_quad_x;
        slot_y[j] <= edge_quad_y;
      end
    end
  end

  // capture of the held entries and copy of row 31
  logic        capture_busy;
  logic [90:0] held_corner;
  logic [90:0] held_first;
  logic        field_end;

  assign field_end = cu_start & cu_last_ctu;

  amv_row_copy u_row_copy (
    .clk               (clk),
    .rst               (rst),
    .ctu_end           (field_end | carried_end),
    .ctu_col           (carried_end ? end_ctu_col : cu_ctu_col),
    .ctu_columns       (carried_end ? end_columns : cu_ctu_columns),
    .last_row          (carried_end ? end_last_row : cu_last_row),
    .edges_idle        (~edges_pending & pool_empty),
    .fetch_field_read  ({fs_rd_en[3], fs_rd_en[0]}),
    .fetch_line_read   (ls_rd_en),
    .set_write         (line_grant),
    .field_read        (copy_field_read),
    .field_address     (copy_field_address),
    .field_write_block (field_block),
    .field_mv_rdata    (copy_mv_rdata),
    .field_ref_rdata   (copy_ref_rdata),
    .line_enable       (copy_line_enable),
    .line_write        (copy_line_write),
    .line_address      (copy_line_address),
    .line_wdata        (copy_line_wdata),
    .line_rdata        (ls_rdata),
    .held_b2           (held_corner),
    .held_c0           (held_first),
    .capture_busy      (capture_busy),
    .copy_done         (wb_copy_done)
  );

  assign held_b2 = {37'd0, held_corner};
  assign held_c0 = {37'd0, held_first};
  assign wb_edges_done = ~edges_pending & pool_empty & ~capture_busy;

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic copy_here;

      // the copy reads row 31 from banks 0 and 3
      copy_here = (b == 0 && copy_field_read[0]) || (b == 3 && copy_field_read[1]);
      fmv_en[b] = fs_rd_en[b] | copy_here | field_grant[b];
      fmv_we[b] = field_grant[b];
      if (fs_rd_en[b]) begin
        fmv_addr[b] = fs_rd_addr[b];
      end else if (copy_here) begin
        fmv_addr[b] = copy_field_address[b == 3];
      end else begin
        fmv_addr[b] = field_address[b];
      end
      fmv_wdata[b] = field_data[b];
      fref_en[b] = fmv_en[b];
      fref_we[b] = fmv_we[b];
      fref_addr[b] = fmv_addr[b];
      fref_wdata[b] = {9'd0, reference_word};

      ls_en[b] = ls_rd_en[b] | copy_line_enable[b] | line_grant[b];
      ls_we[b] = copy_line_write[b] | line_grant[b];
      if (ls_rd_en[b]) begin
        ls_addr[b] = ls_rd_addr[b];
      end else if (line_grant[b]) begin
        ls_addr[b] = line_address[b];
      end else begin
        ls_addr[b] = copy_line_address[b];
      end
      ls_wdata[b] = {37'd0, line_grant[b] ? line_data[b] : copy_line_wdata[b]};
    end
  end

  // the walker only sends an edge quad into a free slot
  assert property (@(posedge clk) disable iff (rst) edge_valid |-> !slot_valid[free_slot]);
  // one cu at a time: the intake waits for the edge writes before the next cu
  assert property (@(posedge clk) disable iff (rst) cu_start |-> pool_empty);
  // the intake carries a ctu end only while no cu is in the field generator
  assert property (@(posedge clk) disable iff (rst) carried_end |-> !field_end && pool_empty);

endmodule
