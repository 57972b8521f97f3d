module amv_fetch
  import amv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              cu_start,
  input  logic [191:0]      cu_data,
  input  logic [5:0]        cu_ctu_col,
  input  logic              cu_ctu_parity,
  input  logic              cu_left_ctu,
  input  logic              cu_above_ctu,
  input  logic [4:0]        cu_columns,
  input  logic [4:0]        cu_rows,
  output logic              handoff,

  input  logic              bipred_zero,
  input  logic [5:0]        ctu_col,
  input  logic              ctu_parity,
  input  logic              last_row,
  input  logic [4:0]        ctu_columns,

  output logic              build_valid,
  input  logic              build_ready,
  output build_in_t         build_in,

  input  logic              cp_wr_en,
  input  logic [5:0]        cp_wr_index,
  input  logic [255:0]      cp_wr_data,
  output logic [1:0]        cp_en,
  output logic [1:0]        cp_we,
  output logic [1:0][5:0]   cp_addr,
  output logic [1:0][255:0] cp_wdata,
  input  logic [1:0][255:0] cp_rdata,

  output logic [3:0]        fs_rd_en,
  output logic [3:0][7:0]   fs_rd_addr,
  output logic [3:0]        ls_rd_en,
  output logic [3:0][7:0]   ls_rd_addr,
  input  logic [3:0][63:0]  fmv_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][31:0]  fref_rdata,
  input  logic [3:0][127:0] ls_rdata,
  input  logic [127:0]      held_b2,
  input  logic [127:0]      held_c0
  // verilator lint_on UNUSEDSIGNAL
);

  typedef enum logic [1:0] {
    SOURCE_FIELD  = 2'd0,
    SOURCE_COLUMN = 2'd1,
    SOURCE_LINE   = 2'd2,
    SOURCE_HELD   = 2'd3
  } source_t;

  typedef struct packed {
    logic [5:0] index;
    logic [1:0] inter_dir;
    logic [1:0] ref_l1;
    logic [1:0] ref_l0;
  } owner_t;

  typedef struct packed {
    owner_t      owner;
    logic        affine;
    logic [63:0] mv;
  } motion_t;

  typedef struct packed {
    logic [9:0] first_column;
    logic [2:0] log2_w;
  } geometry_t;

  // read slot and field bank of A0 A1 A2 B0 B1 B2 B3
  localparam logic [13:0] SLOT = {2'd2, 2'd2, 2'd1, 2'd1, 2'd2, 2'd0, 2'd0};
  localparam logic [13:0] FIELD_BANK = {2'd2, 2'd3, 2'd3, 2'd2, 2'd1, 2'd3, 2'd1};

  function automatic motion_t field_motion(input logic [63:0] mv, input logic [12:0] reference);
    field_motion.mv = mv;
    field_motion.owner.ref_l0 = reference[1:0];
    field_motion.owner.ref_l1 = reference[3:2];
    field_motion.owner.inter_dir = reference[5:4];
    field_motion.affine = reference[6];
    field_motion.owner.index = reference[12:7];
  endfunction

  function automatic motion_t line_motion(input logic [70:0] word, input logic [5:0] index);
    line_motion.mv = word[63:0];
    line_motion.owner.ref_l0 = word[65:64];
    line_motion.owner.ref_l1 = word[67:66];
    line_motion.owner.inter_dir = word[69:68];
    line_motion.affine = word[70];
    line_motion.owner.index = index;
  endfunction

  function automatic mv18_t up_pair(input logic [31:0] stored);
    up_pair.x = {stored[15:0], 2'b00};
    up_pair.y = {stored[31:16], 2'b00};
  endfunction

  function automatic logic [4:0] columns_of(input logic [2:0] log2_size);
    case (log2_size)
      3'd4:    columns_of = 5'd2;
      3'd5:    columns_of = 5'd4;
      3'd6:    columns_of = 5'd8;
      3'd7:    columns_of = 5'd16;
      default: columns_of = 5'd1;
    endcase
  endfunction

  logic [6:1] phase;
  logic       idle;

  // front end sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      idle <= 1'b1;
    end else begin
      phase[1] <= cu_start;
      phase[5:2] <= phase[4:1];
      phase[6] <= phase[5] | (phase[6] & !build_ready);
      idle <= !cu_start & !(|phase[5:1]) & !(phase[6] & !build_ready);
    end
  end

  assign build_valid = phase[6];
  assign handoff = phase[6] & build_ready;

  // cycle 0: positions, availability, sources and addresses
  header_t    head;
  logic [3:0] xc8;
  logic [3:0] yc8;
  logic [4:0] wu8;
  logic [4:0] hu8;
  logic [3:0] xl;
  logic [3:0] yt;
  logic [4:0] xr;
  logic [3:0] xr1;
  logic [4:0] yb;
  logic [3:0] yb1;
  logic       left_edge;
  logic       top_edge;
  logic       new_ctu;
  logic       left_set;
  logic [5:0] right_ctu_col;

  assign head = header_t'(cu_data[47:0]);
  assign xc8 = head.cu_x[4:1];
  assign yc8 = head.cu_y[4:1];
  assign wu8 = columns_of(head.log2_w);
  assign hu8 = columns_of(head.log2_h);
  assign xl = xc8 - 4'd1;
  assign yt = yc8 - 4'd1;
  assign xr = {1'b0, xc8} + wu8;
  assign xr1 = 4'(xr - 5'd1);
  assign yb = {1'b0, yc8} + hu8;
  assign yb1 = 4'(yb - 5'd1);
  assign left_edge = (xc8 == 4'd0);
  assign top_edge = (yc8 == 4'd0);
  assign new_ctu = head.first_ctu | head.first_pic;
  assign left_set = !cu_ctu_parity;
  assign right_ctu_col = cu_ctu_col + {5'd0, xr[4]};

  // decoded rows of each 8-sample column, in 8-sample rows
  logic [15:0][4:0] decoded;
  logic [4:0]       rows_left;
  logic [4:0]       rows_own;
  logic [4:0]       rows_right;
  logic [4:0]       rows_right_inner;

  logic [15:0][4:0] decoded_shifted;

  // left column looked up by xc8, which saves the decrement
  assign decoded_shifted = {decoded[14:0], 5'd0};
  assign rows_left = decoded_shifted[xc8];
  assign rows_own = decoded[xc8];
  assign rows_right = decoded[xr[3:0]];
  assign rows_right_inner = decoded[xr1];

  // updated one cycle after the take from the held descriptor, before any later read
  always_ff @(posedge clk) begin
    for (int column = 0; column < 16; column++) begin
      if (phase[1]) begin
        if (5'(column) >= {1'b0, xc8} && 5'(column) < xr) begin
          decoded[column] <= yb;
        end else if (new_ctu) begin
          decoded[column] <= 5'd0;
        end
      end
    end
  end

  logic [6:0]      next_available;
  source_t [6:0]   next_source;
  logic [6:0][1:0] next_bank;
  logic [6:0][7:0] next_address;

  always_comb begin
    next_source = {7{SOURCE_FIELD}};
    next_bank = '0;

    // A0
    if (left_edge) begin
      next_source[POS_A0] = SOURCE_COLUMN;
      next_bank[POS_A0] = {!yb[0], 1'b0};
      next_address[POS_A0] = {4'hf, left_set, yb[3:1]};
      next_available[POS_A0] = cu_left_ctu & !yb[4] & (yb < cu_rows);
    end else begin
      next_address[POS_A0] = {yb[3:0], xl};
      next_available[POS_A0] = !new_ctu & (yb < rows_left);
    end

    // A1
    if (left_edge) begin
      next_source[POS_A1] = SOURCE_COLUMN;
      next_bank[POS_A1] = {yb[0], 1'b1};
      next_address[POS_A1] = {4'hf, left_set, yb1[3:1]};
      next_available[POS_A1] = cu_left_ctu;
    end else begin
      next_address[POS_A1] = {yb1, xl};
      next_available[POS_A1] = !new_ctu & ({1'b0, yb1} < rows_left);
    end

    // A2
    if (left_edge) begin
      next_source[POS_A2] = SOURCE_COLUMN;
      next_bank[POS_A2] = {!yc8[0], 1'b0};
      next_address[POS_A2] = {4'hf, left_set, yc8[3:1]};
      next_available[POS_A2] = cu_left_ctu;
    end else begin
      next_address[POS_A2] = {yc8, xl};
      next_available[POS_A2] = !new_ctu & ({1'b0, yc8} < rows_left);
    end

    // B0
    if (top_edge) begin
      next_source[POS_B0] = SOURCE_LINE;
      next_bank[POS_B0] = xr[1:0];
      next_address[POS_B0] = {right_ctu_col, xr[3:2]};
      next_available[POS_B0] = cu_above_ctu & (xr < cu_columns);
    end else begin
      next_address[POS_B0] = {yt, xr[3:0]};
      next_available[POS_B0] = !new_ctu & !xr[4] & ({1'b0, yt} < rows_right);
    end

    // B1
    if (top_edge) begin
      next_source[POS_B1] = SOURCE_LINE;
      next_bank[POS_B1] = xr1[1:0];
      next_address[POS_B1] = {cu_ctu_col, xr1[3:2]};
      next_available[POS_B1] = cu_above_ctu;
    end else begin
      next_address[POS_B1] = {yt, xr1};
      next_available[POS_B1] = !new_ctu & ({1'b0, yt} < rows_right_inner);
    end

    // B2
    if (left_edge && top_edge) begin
      next_source[POS_B2] = SOURCE_HELD;
      next_address[POS_B2] = {yt, xl};
      next_available[POS_B2] = cu_left_ctu & cu_above_ctu;
    end else if (left_edge) begin
      next_source[POS_B2] = SOURCE_COLUMN;
      next_bank[POS_B2] = {!yt[0], 1'b1};
      next_address[POS_B2] = {4'hf, left_set, yt[3:1]};
      next_available[POS_B2] = cu_left_ctu;
    end else if (top_edge) begin
      next_source[POS_B2] = SOURCE_LINE;
      next_bank[POS_B2] = xl[1:0];
      next_address[POS_B2] = {cu_ctu_col, xl[3:2]};
      next_available[POS_B2] = cu_above_ctu;
    end else begin
      next_address[POS_B2] = {yt, xl};
      next_available[POS_B2] = !new_ctu & ({1'b0, yt} < rows_left);
    end

    // B3
    if (top_edge) begin
      next_source[POS_B3] = SOURCE_LINE;
      next_bank[POS_B3] = xc8[1:0];
      next_address[POS_B3] = {cu_ctu_col, xc8[3:2]};
      next_available[POS_B3] = cu_above_ctu;
    end else begin
      next_address[POS_B3] = {yt, xc8};
      next_available[POS_B3] = !new_ctu & ({1'b0, yt} < rows_own);
    end
  end

  logic [6:0]      available;
  source_t [6:0]   source;
  logic [6:0][1:0] bank;
  logic [6:0][7:0] address;

  // loaded in every idle cycle, so the take edge needs no enable
  always_ff @(posedge clk) begin
    if (idle) begin
      available <= next_available;
      source <= next_source;
      bank <= next_bank;
      address <= next_address;
    end
  end

  // units with both coordinates odd alternate between banks 3 and 0
  logic [6:0][1:0] field_bank;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      field_bank[p] = FIELD_BANK[2*p +: 2];
      if (FIELD_BANK[2*p +: 2] == 2'd3 && (address[p][4] ^ address[p][0])) begin
        field_bank[p] = 2'd0;
      end
    end
  end

  // cycles 1 to 3: neighbour reads, three slots
  logic      above_found;
  source_t   above_source;
  logic      above_line;
  logic      above_read;
  logic [9:0] c0;
  logic [9:0] c1;

  assign above_line = above_found & (above_source == SOURCE_LINE);
  assign above_read = phase[5] | (phase[6] & !build_ready);

  always_comb begin
    fs_rd_en = '0;
    fs_rd_addr = '0;
    ls_rd_en = '0;
    ls_rd_addr = '0;
    for (int p = 0; p < 7; p++) begin
      if (phase[{1'b0, SLOT[2*p +: 2]} + 3'd1] && available[p]) begin
        if (source[p] == SOURCE_FIELD) begin
          fs_rd_en[field_bank[p]] = 1'b1;
          fs_rd_addr[field_bank[p]] = fs_rd_addr[field_bank[p]] | address[p];
        end else if (source[p] != SOURCE_HELD) begin
          ls_rd_en[bank[p]] = 1'b1;
          ls_rd_addr[bank[p]] = ls_rd_addr[bank[p]] | address[p];
        end
      end
    end

    // columns c0 and c1 of the affine cu above never share a bank
    if (above_read && above_line) begin
      ls_rd_en[c0[1:0]] = 1'b1;
      ls_rd_addr[c0[1:0]] = ls_rd_addr[c0[1:0]] | c0[9:2];
      ls_rd_en[c1[1:0]] = 1'b1;
      ls_rd_addr[c1[1:0]] = ls_rd_addr[c1[1:0]] | c1[9:2];
    end
  end

  // capture, one cycle after each read
  motion_t [6:0]   motion;
  geometry_t [2:0] above_geometry;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 7; p++) begin
      if (phase[{1'b0, SLOT[2*p +: 2]} + 3'd2]) begin
        motion[p] <= '0;
        if (available[p]) begin
          case (source[p])
            SOURCE_FIELD: motion[p] <= field_motion(fmv_rdata[field_bank[p]], fref_rdata[field_bank[p]][12:0]);
            SOURCE_HELD:  motion[p] <= line_motion(held_b2[70:0], held_b2[90:85]);
            default:      motion[p] <= line_motion(ls_rdata[bank[p]][70:0], ls_rdata[bank[p]][90:85]);
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (phase[{1'b0, SLOT[2*(POS_B0+p) +: 2]} + 3'd2]) begin
        if (source[POS_B0+p] == SOURCE_HELD) begin
          above_geometry[p] <= {held_b2[84:75], held_b2[74:72]};
        end else begin
          above_geometry[p] <= {ls_rdata[bank[POS_B0+p]][84:75], ls_rdata[bank[POS_B0+p]][74:72]};
        end
      end
    end
  end

  logic [6:0] affine;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      affine[p] = motion[p].affine & (motion[p].owner.inter_dir != 2'd0);
    end
  end

  function automatic nbr_model_t model_from_cp(input logic [232:0] word, input logic from_left, input logic [5:0] direction);
    model_from_cp = '0;
    model_from_cp.valid = 1'b1;
    {model_from_cp.inter_dir, model_from_cp.ref_l1, model_from_cp.ref_l0} = direction;
    model_from_cp.six_param = word[232];
    model_from_cp.log2_w = word[228:226];
    model_from_cp.log2_h = word[231:229];
    model_from_cp.origin_x = {{3{from_left}}, word[220:216], 2'b00};
    model_from_cp.origin_y = {3'b000, word[225:221], 2'b00};
    for (int list = 0; list < 2; list++) begin
      for (int k = 0; k < 3; k++) begin
        model_from_cp.cp[list][k].x = word[108*list + 36*k +: 18];
        model_from_cp.cp[list][k].y = word[108*list + 36*k + 18 +: 18];
      end
    end
  endfunction

  // cycles 3 and 4: left model from the cp store
  logic    left_found;
  logic    left_pick_a0;
  owner_t  left_owner;
  logic    left_column_set;
  logic    left_store;
  logic    left_read;
  nbr_model_t model_left;

  assign left_found = affine[POS_A0] | affine[POS_A1];
  assign left_pick_a0 = affine[POS_A0];
  assign left_owner = left_pick_a0 ? motion[POS_A0].owner : motion[POS_A1].owner;
  assign left_column_set = left_pick_a0 ? (source[POS_A0] == SOURCE_COLUMN) : (source[POS_A1] == SOURCE_COLUMN);
  assign left_store = ctu_parity ^ left_column_set;
  assign left_read = phase[3] & left_found;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      model_left <= '0;
      if (left_found) begin
        model_left <= model_from_cp(cp_rdata[left_store][232:0], left_column_set, left_owner[5:0]);
      end
    end
  end

  // cycles 5 and 6: above model from the cp store, the line store or the held entries
  logic [2:0] above_pick;
  owner_t     above_owner;
  geometry_t  above_shape;
  logic       above_cp;
  logic       above_store;
  logic       above_column_set;
  logic [6:0] above_offset;
  nbr_model_t model_above;

  always_comb begin
    above_pick = 3'd0;
    if (affine[POS_B0]) begin
      above_pick = 3'b001;
    end else if (affine[POS_B1]) begin
      above_pick = 3'b010;
    end else if (affine[POS_B2]) begin
      above_pick = 3'b100;
    end
  end

  always_comb begin
    above_owner = '0;
    above_shape = '0;
    above_source = SOURCE_FIELD;
    for (int p = 0; p < 3; p++) begin
      if (above_pick[p]) begin
        above_owner = motion[POS_B0+p].owner;
        above_shape = above_geometry[p];
        above_source = source[POS_B0+p];
      end
    end
  end

  assign above_found = (above_pick != 3'd0);
  assign above_column_set = (above_source == SOURCE_COLUMN);
  assign above_cp = above_found & (above_source == SOURCE_FIELD || above_column_set);
  assign above_store = ctu_parity ^ above_column_set;
  assign c0 = above_shape.first_column;
  assign c1 = c0 + {5'd0, columns_of(above_shape.log2_w)} - 10'd1;
  assign above_offset = 7'(c0 - {ctu_col, 4'd0});

  logic [63:0] c0_word;
  logic [63:0] c1_word;

  assign c0_word = (above_source == SOURCE_HELD) ? held_c0[63:0] : ls_rdata[c0[1:0]][63:0];
  assign c1_word = (above_source == SOURCE_HELD) ? held_b2[63:0] : ls_rdata[c1[1:0]][63:0];

  always_comb begin
    model_above = '0;
    if (above_cp) begin
      model_above = model_from_cp(cp_rdata[above_store][232:0], above_column_set, above_owner[5:0]);
    end else if (above_found) begin
      model_above.valid = 1'b1;
      model_above.inter_dir = above_owner.inter_dir;
      model_above.ref_l0 = above_owner.ref_l0;
      model_above.ref_l1 = above_owner.ref_l1;
      model_above.log2_w = above_shape.log2_w;
      model_above.origin_x = {above_offset, 3'b000};
      model_above.cp[0][0] = up_pair(c0_word[31:0]);
      model_above.cp[1][0] = up_pair(c0_word[63:32]);
      model_above.cp[0][1] = up_pair(c1_word[31:0]);
      model_above.cp[1][1] = up_pair(c1_word[63:32]);
    end
  end

  // cp store ports
  logic [1:0] cp_write;
  logic [1:0] cp_read_left;
  logic [1:0] cp_read_above;

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      cp_write[store] = cp_wr_en & (ctu_parity == store[0]);
      cp_read_left[store] = left_read & (left_store == store[0]);
      cp_read_above[store] = above_read & above_cp & (above_store == store[0]);
      cp_en[store] = cp_write[store] | cp_read_left[store] | cp_read_above[store];
      cp_we[store] = cp_write[store];
      cp_wdata[store] = cp_wr_data;
      if (cp_write[store]) begin
        cp_addr[store] = cp_wr_index;
      end else if (phase[3]) begin
        cp_addr[store] = left_owner.index;
      end else begin
        cp_addr[store] = above_owner.index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && cp_wr_en) begin
      assert (phase == '0);
    end
  end

  // hand-over to the builders
  always_comb begin
    build_in.ctu_col = ctu_col;
    build_in.ctu_parity = ctu_parity;
    build_in.last_row = last_row;
    build_in.ctu_columns = ctu_columns;
    build_in.header = head;
    build_in.payload = cu_data[191:48];
    build_in.bipred_zero = bipred_zero;
    for (int p = 0; p < 7; p++) begin
      build_in.nbr[p].affine = affine[p];
      build_in.nbr[p].mv_l0 = up_pair(motion[p].mv[31:0]);
      build_in.nbr[p].mv_l1 = up_pair(motion[p].mv[63:32]);
      build_in.nbr[p].ref_l0 = motion[p].owner.ref_l0;
      build_in.nbr[p].ref_l1 = motion[p].owner.ref_l1;
      build_in.nbr[p].inter_dir = motion[p].owner.inter_dir;
    end
    build_in.model_left = model_left;
    build_in.model_above = model_above;
  end

endmodule
