module amv_field
  import amv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  // model setup
  input  logic               field_valid,
  output logic               field_ready,
  input  field_cu_t          field_cu,

  // motion compensation
  output logic               fo_valid,
  input  logic               fo_ready,
  output logic [319:0]       fo_data,

  // write-back: cu context at its first quad
  output logic               cu_start,
  output logic               cu_affine,
  output logic [1:0]         cu_inter_dir,
  output logic [1:0]         cu_ref_l0,
  output logic [1:0]         cu_ref_l1,
  output logic               cu_six_param,
  output logic               cu_sub8,
  output logic [4:0]         cu_x,
  output logic [2:0]         cu_log2_w,
  output logic [5:0]         cu_cp_index,
  output logic [5:0]         cu_ctu_col,
  output logic               cu_ctu_parity,
  output logic               cu_last_ctu,
  output logic               cu_last_row,
  output logic [4:0]         cu_ctu_columns,

  // write-back: edge quads
  output logic               edge_valid,
  output mv16_t [3:0][1:0]   edge_mv,
  output logic [3:0]         edge_right,
  output logic [3:0]         edge_bottom,
  output logic [3:0]         edge_quad_x,
  output logic [3:0]         edge_quad_y,
  output logic               edges_pending,
  input  logic [1:0]         pool_free,
  input  logic               pool_empty,

  output logic               field_busy
);

  localparam int SLOTS = 4 / LANES;
  localparam int DEPTH = 2;

  // cu registers: one being walked, one of look-ahead
  field_cu_t       cu [2];
  logic [1:0]      cu_valid;
  logic [4:0]      first_x [2];
  logic [4:0]      last_x [2];
  logic [4:0]      first_y [2];
  logic [4:0]      last_y [2];
  logic [1:0]      started;
  logic [1:0]      beats;

  // walk cursors, kept for each cu register
  logic [3:0]      edge_x [2];
  logic [3:0]      edge_y [2];
  logic [1:0]      edge_bottom_row;
  logic [1:0]      edges_left;
  logic [3:0]      inner_x [2];
  logic [3:0]      inner_y [2];
  logic [1:0]      inner_left;
  logic [1:0]      prefer_inner;
  logic            walk;
  logic            load_index;

  assign field_ready = ~(cu_valid[0] & cu_valid[1]);
  assign load_index = cu_valid[walk] ? ~walk : walk;

  // subblock bounds of the offered cu
  logic [4:0] offer_first_x;
  logic [4:0] offer_first_y;
  logic [4:0] offer_span_x;
  logic [4:0] offer_span_y;
  logic [4:0] offer_last_x;
  logic [4:0] offer_last_y;

  always_comb begin
    if (field_cu.sub8) begin
      offer_first_x = {1'b0, field_cu.cu_x[4:1]};
      offer_first_y = {1'b0, field_cu.cu_y[4:1]};
      offer_span_x = 5'((6'd1 << (field_cu.log2_w - 3'd3)) - 6'd1);
      offer_span_y = 5'((6'd1 << (field_cu.log2_h - 3'd3)) - 6'd1);
    end else begin
      offer_first_x = field_cu.cu_x;
      offer_first_y = field_cu.cu_y;
      offer_span_x = 5'((6'd1 << (field_cu.log2_w - 3'd2)) - 6'd1);
      offer_span_y = 5'((6'd1 << (field_cu.log2_h - 3'd2)) - 6'd1);
    end
    offer_last_x = offer_first_x + offer_span_x;
    offer_last_y = offer_first_y + offer_span_y;
  end

  // walker view of the cu being walked
  logic [3:0] quad_first_x;
  logic [3:0] quad_last_x;
  logic [3:0] quad_first_y;
  logic [3:0] quad_last_y;
  logic       walk_ready;
  logic       take_edge;
  logic [3:0] quad_x;
  logic [3:0] quad_y;
  logic       edge_final;
  logic       inner_final;
  logic       quad_last;

  assign quad_first_x = first_x[walk][4:1];
  assign quad_last_x = last_x[walk][4:1];
  assign quad_first_y = first_y[walk][4:1];
  assign quad_last_y = last_y[walk][4:1];

  assign walk_ready = cu_valid[walk] & (edges_left[walk] | inner_left[walk]);
  assign take_edge = edges_left[walk] & ~(prefer_inner[walk] & inner_left[walk]);
  assign quad_x = take_edge ? edge_x[walk] : inner_x[walk];
  assign quad_y = take_edge ? edge_y[walk] : inner_y[walk];

  always_comb begin
    if (edge_bottom_row[walk]) begin
      edge_final = edge_x[walk] + 4'd1 == quad_last_x;
    end else begin
      edge_final = (edge_y[walk] == quad_last_y) & (quad_first_x == quad_last_x);
    end
    inner_final = (inner_x[walk] + 4'd1 == quad_last_x) & (inner_y[walk] + 4'd1 == quad_last_y);
    if (take_edge) begin
      quad_last = edge_final & ~inner_left[walk];
    end else begin
      quad_last = inner_final & ~edges_left[walk];
    end
  end

  // lanes of the quad inside the cu
  logic       column_first;
  logic       column_last;
  logic       row_first;
  logic       row_last;
  logic [1:0] column_valid;
  logic [1:0] row_valid;
  logic [1:0] column_right;
  logic [1:0] row_bottom;
  logic [3:0] quad_valid;
  logic [3:0] quad_right;
  logic [3:0] quad_bottom;
  logic [5:0] quad_offset_x [2];
  logic [5:0] quad_offset_y [2];

  always_comb begin
    column_first = quad_x == quad_first_x;
    column_last = quad_x == quad_last_x;
    row_first = quad_y == quad_first_y;
    row_last = quad_y == quad_last_y;
    column_valid[0] = ~(column_first & first_x[walk][0]);
    column_valid[1] = ~(column_last & ~last_x[walk][0]);
    row_valid[0] = ~(row_first & first_y[walk][0]);
    row_valid[1] = ~(row_last & ~last_y[walk][0]);
    column_right[0] = column_last & ~last_x[walk][0];
    column_right[1] = column_last & last_x[walk][0];
    row_bottom[0] = row_last & ~last_y[walk][0];
    row_bottom[1] = row_last & last_y[walk][0];
    for (int k = 0; k < 4; k++) begin
      quad_valid[k] = column_valid[k % 2] & row_valid[k / 2];
      quad_right[k] = column_right[k % 2] & row_valid[k / 2];
      quad_bottom[k] = row_bottom[k / 2] & column_valid[k % 2];
    end
    for (int p = 0; p < 2; p++) begin
      quad_offset_x[p] = {5'({quad_x, p[0]} - first_x[walk]), 1'b1};
      quad_offset_y[p] = {5'({quad_y, p[0]} - first_y[walk]), 1'b1};
    end
  end

  // stage a: issued slot
  logic       a_valid;
  logic       a_tag;
  logic       a_row;
  logic       a_first;
  logic       a_last;
  logic       a_edge;
  logic       a_beat;
  logic [3:0] a_quad_x;
  logic [3:0] a_quad_y;
  logic [3:0] a_lane_valid;
  logic [3:0] a_right;
  logic [3:0] a_bottom;
  logic [5:0] a_offset_x [2];
  logic [5:0] a_offset_y [2];

  // stage b: lane sums
  logic       b_valid;
  logic       b_row;
  logic       b_last;
  logic       b_edge;
  logic       b_beat;
  logic [3:0] b_quad_x;
  logic [3:0] b_quad_y;
  logic [3:0] b_lane_valid;
  logic [3:0] b_right;
  logic [3:0] b_bottom;
  logic [1:0] b_inter_dir;
  logic [1:0] b_ref_l0;
  logic [1:0] b_ref_l1;
  logic       b_sub8;

  // output queue
  logic [319:0] queue [DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [1:0]   queue_count;

  assign queue_count = queue_write - queue_read;

  // slot flow
  logic row;
  logic a_final;
  logic b_final;
  logic queue_room;
  logic pool_room;
  logic a_move;
  logic issue;
  logic issue_final;

  assign a_final = SLOTS == 1 || a_row;
  assign b_final = SLOTS == 1 || b_row;
  assign queue_room = {1'b0, queue_count} + {2'b0, b_valid & b_final & b_beat} < 3'(DEPTH);
  assign pool_room = pool_free > {1'b0, b_valid & b_final & b_edge};
  assign a_move = a_valid & (~a_final | ((~a_beat | queue_room) & (~a_edge | pool_room)));
  assign issue = walk_ready & (~a_valid | a_move);
  assign issue_final = issue & (SLOTS == 1 || row);

  // two lanes take the top row of a quad, then the bottom row
  if (SLOTS == 2) begin : g_row
    always_ff @(posedge clk) begin
      if (rst) begin
        row <= 1'b0;
      end else if (issue) begin
        row <= ~row;
      end
    end
  end else begin : g_no_row
    assign row = 1'b0;
  end

  // cu registers and walk cursors
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_valid <= '0;
      started <= '0;
      edges_left <= '0;
      inner_left <= '0;
      prefer_inner <= '0;
      edge_bottom_row <= '0;
      walk <= 1'b0;
    end else begin
      if (field_valid & field_ready) begin
        cu_valid[load_index] <= 1'b1;
        started[load_index] <= 1'b0;
        edges_left[load_index] <= 1'b1;
        edge_bottom_row[load_index] <= 1'b0;
        prefer_inner[load_index] <= 1'b0;
        inner_left[load_index] <= field_cu.kind != KIND_INTRA && offer_first_x[4:1] != offer_last_x[4:1] && offer_first_y[4:1] != offer_last_y[4:1];
      end

      if (a_move & a_last & a_final) begin
        cu_valid[a_tag] <= 1'b0;
      end

      if (issue) begin
        started[walk] <= 1'b1;
      end

      if (issue_final) begin
        if (take_edge) begin
          prefer_inner[walk] <= cu[walk].sub8;
          if (edge_final) begin
            edges_left[walk] <= 1'b0;
          end else if (!edge_bottom_row[walk] && edge_y[walk] == quad_last_y) begin
            edge_bottom_row[walk] <= 1'b1;
          end
        end else begin
          prefer_inner[walk] <= 1'b0;
          if (inner_final) begin
            inner_left[walk] <= 1'b0;
          end
        end
        if (quad_last) begin
          walk <= ~walk;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_valid & field_ready) begin
      cu[load_index] <= field_cu;
      first_x[load_index] <= offer_first_x;
      first_y[load_index] <= offer_first_y;
      last_x[load_index] <= offer_last_x;
      last_y[load_index] <= offer_last_y;
      beats[load_index] <= field_cu.kind != KIND_INTRA;
      edge_x[load_index] <= offer_last_x[4:1];
      edge_y[load_index] <= offer_first_y[4:1];
      inner_x[load_index] <= offer_first_x[4:1];
      inner_y[load_index] <= offer_first_y[4:1];
    end

    if (issue_final) begin
      if (take_edge) begin
        if (edge_bottom_row[walk]) begin
          edge_x[walk] <= edge_x[walk] + 4'd1;
        end else if (edge_y[walk] != quad_last_y) begin
          edge_y[walk] <= edge_y[walk] + 4'd1;
        end else begin
          edge_x[walk] <= quad_first_x;
        end
      end else begin
        if (inner_x[walk] + 4'd1 != quad_last_x) begin
          inner_x[walk] <= inner_x[walk] + 4'd1;
        end else begin
          inner_x[walk] <= quad_first_x;
          inner_y[walk] <= inner_y[walk] + 4'd1;
        end
      end
    end
  end

  // stage a
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (issue) begin
      a_valid <= 1'b1;
    end else if (a_move) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_tag <= walk;
      a_row <= row;
      a_first <= ~started[walk];
      a_last <= quad_last;
      a_edge <= take_edge;
      a_beat <= beats[walk];
      a_quad_x <= quad_x;
      a_quad_y <= quad_y;
      a_lane_valid <= quad_valid;
      a_right <= quad_right;
      a_bottom <= quad_bottom;
      a_offset_x <= quad_offset_x;
      a_offset_y <= quad_offset_y;
    end
  end

  // stage b
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_move;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_row <= a_row;
      b_last <= a_last;
      b_edge <= a_edge;
      b_beat <= a_beat;
      b_quad_x <= a_quad_x;
      b_quad_y <= a_quad_y;
      b_lane_valid <= a_lane_valid;
      b_right <= a_right;
      b_bottom <= a_bottom;
      b_inter_dir <= cu[a_tag].inter_dir;
      b_ref_l0 <= cu[a_tag].ref_l0;
      b_ref_l1 <= cu[a_tag].ref_l1;
      b_sub8 <= cu[a_tag].sub8;
    end
  end

  // lanes
  mv18_t [LANES-1:0][1:0] lane_mv;
  mv16_t [LANES-1:0][1:0] lane_stored;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COLUMN = l % 2;

    logic [1:0] a_index;
    logic [1:0] b_index;
    logic [5:0] offset_y;

    if (LANES == 4) begin : g_four
      assign a_index = 2'(l);
      assign b_index = 2'(l);
      assign offset_y = a_offset_y[l / 2];
    end else begin : g_two
      assign a_index = {a_row, 1'(l)};
      assign b_index = {b_row, 1'(l)};
      assign offset_y = a_offset_y[a_row];
    end

    amv_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_en     (test_en),
      .load        (a_move & a_beat & a_lane_valid[a_index]),
      .load_sub8   (cu[a_tag].sub8),
      .offset_x    (a_offset_x[COLUMN]),
      .offset_y    (offset_y),
      .v0          (cu[a_tag].v0),
      .grad_h      (cu[a_tag].grad_h),
      .grad_v      (cu[a_tag].grad_v),
      .sub8        (b_sub8),
      .list_enable (b_inter_dir & {2{b_lane_valid[b_index]}}),
      .mv          (lane_mv[l]),
      .mv_stored   (lane_stored[l])
    );
  end

  // quad results
  mv18_t [3:0][1:0] quad_mv;
  mv16_t [3:0][1:0] quad_stored;

  if (LANES == 4) begin : g_quad_four
    assign quad_mv = lane_mv;
    assign quad_stored = lane_stored;
  end else begin : g_quad_two
    mv18_t [1:0][1:0] top_mv;
    mv16_t [1:0][1:0] top_stored;

    // top row of the quad waits for the bottom row
    always_ff @(posedge clk) begin
      if (b_valid & ~b_row) begin
        top_mv <= lane_mv;
        top_stored <= lane_stored;
      end
    end

    assign quad_mv = {lane_mv, top_mv};
    assign quad_stored = {lane_stored, top_stored};
  end

  // beat
  logic [319:0] beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat[77*k +: 72] = quad_mv[k];
      beat[77*k + 72 +: 2] = b_ref_l0 & {2{b_lane_valid[k] & b_inter_dir[0]}};
      beat[77*k + 74 +: 2] = b_ref_l1 & {2{b_lane_valid[k] & b_inter_dir[1]}};
      beat[77*k + 76] = b_lane_valid[k];
    end
    beat[311:308] = b_quad_x;
    beat[315:312] = b_quad_y;
    beat[317:316] = b_inter_dir;
    beat[318] = b_sub8;
    beat[319] = b_last;
  end

  // output queue and register
  logic queue_push;
  logic offer;
  logic out_load;
  logic out_valid;

  assign queue_push = b_valid & b_final & b_beat;
  assign offer = queue_count != 2'd0 || queue_push;

  // fo_ready reaches only this gate ahead of the output flops
  assign out_load = fo_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write[0]] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
    end else if (queue_push) begin
      queue_write <= queue_write + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      queue_read <= '0;
    end else if (out_load) begin
      out_valid <= offer;
      queue_read <= queue_read + {1'b0, offer};
    end
  end

  // held low from the edge before the field is cleared
  assign fo_valid = out_valid & ~rst;

  always_ff @(posedge clk) begin
    if (out_load) begin
      fo_data <= queue_count != 2'd0 ? queue[queue_read[0]] : beat;
    end
  end

  // write-back
  assign cu_start = a_move & a_first;
  assign cu_affine = cu[a_tag].kind[1];
  assign cu_inter_dir = cu[a_tag].inter_dir;
  assign cu_ref_l0 = cu[a_tag].ref_l0;
  assign cu_ref_l1 = cu[a_tag].ref_l1;
  assign cu_six_param = cu[a_tag].six_param;
  assign cu_sub8 = cu[a_tag].sub8;
  assign cu_x = cu[a_tag].cu_x;
  assign cu_log2_w = cu[a_tag].log2_w;
  assign cu_cp_index = cu[a_tag].cp_index;
  assign cu_ctu_col = cu[a_tag].ctu_col;
  assign cu_ctu_parity = cu[a_tag].ctu_parity;
  assign cu_last_ctu = cu[a_tag].last_ctu;
  assign cu_last_row = cu[a_tag].last_row;
  assign cu_ctu_columns = cu[a_tag].ctu_columns;

  assign edge_valid = b_valid & b_final & b_edge;
  assign edge_mv = quad_stored;
  assign edge_right = b_right;
  assign edge_bottom = b_bottom;
  assign edge_quad_x = b_quad_x;
  assign edge_quad_y = b_quad_y;
  assign edges_pending = |(cu_valid & edges_left) | (a_valid & a_edge) | (b_valid & b_edge);

  assign field_busy = |cu_valid | a_valid | b_valid | queue_count != 2'd0 | out_valid | ~pool_empty;

endmodule
