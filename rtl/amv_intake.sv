module amv_intake
  import amv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         ci_valid,
  output logic         ci_ready,
  input  logic [191:0] ci_data,

  input  logic         cfg_enable,
  input  logic         cfg_bipred_zero,
  input  logic [9:0]   cfg_pic_width,
  input  logic [9:0]   cfg_pic_height,
  input  logic         cfg_in_reset,

  input  logic         builders_idle,
  input  logic         wb_edges_done,
  input  logic         wb_copy_done,
  input  logic         list_done,

  output logic         cu_start,
  output logic [191:0] cu_data,
  output logic [5:0]   cu_ctu_col,
  output logic         cu_ctu_parity,
  output logic         cu_left_ctu,
  output logic         cu_above_ctu,
  output logic [4:0]   cu_columns,
  output logic [4:0]   cu_rows,
  input  logic         handoff,

  output logic         bipred_zero,
  output logic [5:0]   ctu_col,
  output logic         ctu_parity,
  output logic         last_row,
  output logic [4:0]   ctu_columns,
  output logic         carried_end,

  output logic         ev_cu_accepted,
  output logic         ev_discard,
  output logic         ev_outside,
  output logic         ev_latency_valid,
  output logic [7:0]   ev_latency,
  output logic         front_busy,
  output logic         wait_first
);

  logic         in_valid;
  logic [191:0] in_data;
  logic         ready;
  logic         hold;
  logic         waiting_first;
  logic [6:0]   ctu_row;
  logic [5:0]   ctus_per_row;
  logic [5:0]   next_col;
  logic         next_wraps;
  logic         column_nonzero;
  logic         row_nonzero;
  logic [4:0]   columns_same;
  logic [4:0]   columns_next;
  logic [4:0]   rows_same;
  logic [6:0]   cu_ctu_row;
  logic [9:0]   pic_width;
  logic [9:0]   pic_height;
  logic [7:0]   latency;
  logic         latency_affine;
  logic         accepted;
  logic         discarded;
  logic         outside;
  logic         beyond;
  logic         skip;
  logic         outside_taken;
  logic [1:0]   settle_wait;
  logic         last_ctu_taken;
  logic         start_carried;
  logic [9:0]   judged_width;
  logic [9:0]   judged_height;
  logic [10:0]  right_end;
  logic [10:0]  bottom_end;

  // verilator lint_off UNUSEDSIGNAL
  header_t offered;
  // verilator lint_on UNUSEDSIGNAL
  logic    new_ctu;
  logic    new_row;
  logic    discard;
  logic    take;
  logic    ready_base;
  logic    ready_next;
  logic    outside_next;
  logic    beyond_next;
  logic [5:0] judged_row;
  logic    row_inside;

  assign offered = header_t'(in_data[47:0]);
  assign new_ctu = offered.first_ctu | offered.first_pic;
  assign new_row = offered.first_pic | (offered.first_ctu & next_wraps);
  assign discard = waiting_first & !offered.first_pic;

  // acceptance interlock
  assign ready_base = in_valid
                    & !ready
                    & !hold
                    & builders_idle
                    & wb_edges_done
                    & (settle_wait == 2'd0)
                    & (!new_row | wb_copy_done)
                    & (!offered.first_pic | (cfg_enable & !cfg_in_reset));
  assign ready_next = ready_base & (!(outside_next & offered.last_ctu) | wb_copy_done);

  // the source holds valid until the transfer, so a cycle with ready high ends in one
  assign take = ready & in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // The port drops with the synchronized reset, one edge ahead of the flop, so no
  // cu is taken at the edge at which the intake is cleared.
  assign ci_ready = ready & ~rst;

  // input register
  // The sample at the transfer edge still holds the cu just taken, so it is
  // marked invalid to keep the next decision off it.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (take) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= ci_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      in_data <= ci_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else if (take) begin
      hold <= !discard & !skip;
    end else if (handoff) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert (ci_valid && ci_data == in_data);
    end
  end

  assign cu_start = take & !discard & !skip;
  assign cu_data = {in_data[191:33], in_data[32] | start_carried, in_data[31:0]};

  // ctu of the offered cu
  always_comb begin
    cu_ctu_col = ctu_col;
    cu_ctu_row = ctu_row;
    if (offered.first_pic) begin
      cu_ctu_col = '0;
      cu_ctu_row = '0;
    end else if (offered.first_ctu) begin
      cu_ctu_col = next_col;
      // every row from 64 on lies below the tallest picture, so the count stops there
      cu_ctu_row = ctu_row[6] ? ctu_row : ctu_row + {6'd0, next_wraps};
    end
  end

  assign cu_ctu_parity = ctu_parity ^ new_ctu;
  assign cu_left_ctu = !offered.first_pic & (offered.first_ctu ? !next_wraps : column_nonzero);
  assign cu_above_ctu = !offered.first_pic & ((offered.first_ctu & next_wraps) | row_nonzero);
  assign cu_columns = offered.first_ctu ? columns_next : columns_same;
  assign cu_rows = rows_same;

  // picture and ctu tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_first <= 1'b1;
      bipred_zero <= 1'b0;
      ctu_col <= '0;
      ctu_row <= '0;
      ctu_parity <= 1'b0;
    end else if (take & !discard) begin
      ctu_col <= cu_ctu_col;
      ctu_row <= cu_ctu_row;
      ctu_parity <= cu_ctu_parity;
      if (offered.first_pic) begin
        waiting_first <= 1'b0;
        bipred_zero <= cfg_bipred_zero;
      end
    end
  end

  // The picture size is latched one edge ahead of the take, with the sample that
  // the judgement used, so a write to PIC_SIZE at the take cannot split the two.
  // A first cu of a picture already waits for the copy, so the latch leaves out
  // the wait of an outside cu, and with it the judgement's adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_width <= '0;
      pic_height <= '0;
    end else if (ready_base & offered.first_pic) begin
      pic_width <= cfg_pic_width;
      pic_height <= cfg_pic_height;
    end
  end

  // judgement of the offered cu, in 8-sample units
  function automatic logic [4:0] units_of(input logic [2:0] log2_size);
    case (log2_size)
      3'd4:    units_of = 5'd2;
      3'd5:    units_of = 5'd4;
      3'd6:    units_of = 5'd8;
      3'd7:    units_of = 5'd16;
      default: units_of = 5'd1;
    endcase
  endfunction

  assign judged_width = offered.first_pic ? cfg_pic_width : pic_width;
  assign judged_height = offered.first_pic ? cfg_pic_height : pic_height;
  assign right_end = {1'b0, cu_ctu_col, 4'd0} + {7'd0, offered.cu_x[4:1]} + {6'd0, units_of(offered.log2_w)};
  assign bottom_end = {1'b0, judged_row, 4'd0} + {7'd0, offered.cu_y[4:1]} + {6'd0, units_of(offered.log2_h)};

  // The bottom test takes the row count in six bits, as it wraps, and a row from 64
  // on, below the tallest picture, is judged by its own register. Kept apart, the
  // adders and comparators stay free of the saturating count, which left the
  // sign-off's register comparison with the judgement undecided.
  assign judged_row = offered.first_pic ? 6'd0 : (offered.first_ctu ? ctu_row[5:0] + {5'd0, next_wraps} : ctu_row[5:0]);

  // a row at or beyond the picture height also fails the bottom test
  assign outside_next = !discard & ((right_end > {1'b0, judged_width}) | (bottom_end > {1'b0, judged_height}));
  assign beyond_next = !discard & cu_ctu_row[6];

  // The judgement is registered with ready, since cu_start fans out too widely
  // to take the comparison in its own cycle.
  always_ff @(posedge clk) begin
    outside <= outside_next;
    beyond <= beyond_next;
  end

  assign skip = outside | beyond;

  // Derived limits settle within three cycles of a take. After a kept cu the next
  // take comes nine or more edges later, after an outside cu the settle wait holds it off.
  // Units of the picture from a ctu's first column or row on, at most 17. A ctu
  // beyond the picture's edge has none.
  function automatic logic [4:0] units_left(input logic [9:0] size, input logic [10:0] start);
    logic [11:0] left;

    left = {2'd0, size} - {1'b0, start};
    if (left[11]) begin
      units_left = 5'd0;
    end else if (left > 12'd17) begin
      units_left = 5'd17;
    end else begin
      units_left = left[4:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ctus_per_row <= '0;
      next_col <= '0;
      next_wraps <= 1'b0;
      column_nonzero <= 1'b0;
      row_nonzero <= 1'b0;
      columns_same <= '0;
      columns_next <= '0;
      rows_same <= '0;
      ctu_columns <= '0;
      last_row <= 1'b0;
    end else begin
      ctus_per_row <= 6'((pic_width + 10'd15) >> 4);
      next_wraps <= (ctu_col + 6'd1 == ctus_per_row);
      next_col <= (ctu_col + 6'd1 == ctus_per_row) ? 6'd0 : ctu_col + 6'd1;
      column_nonzero <= (ctu_col != 6'd0);
      row_nonzero <= (ctu_row != 7'd0);
      columns_same <= units_left(pic_width, {1'b0, ctu_col, 4'd0});
      columns_next <= units_left(pic_width, {1'b0, next_col, 4'd0});
      rows_same <= units_left(pic_height, {ctu_row, 4'd0});
      ctu_columns <= (columns_same > 5'd16) ? 5'd16 : columns_same;
      last_row <= (rows_same <= 5'd16);
    end
  end

  // list latency
  always_ff @(posedge clk) begin
    if (rst) begin
      latency <= '0;
      latency_affine <= 1'b0;
    end else if (take) begin
      latency <= '0;
      latency_affine <= (offered.kind == KIND_MERGE || offered.kind == KIND_AMVP) & !discard & !skip;
    end else begin
      if (latency != 8'hff) begin
        latency <= latency + 8'd1;
      end
      if (list_done) begin
        latency_affine <= 1'b0;
      end
    end
  end

  assign ev_latency_valid = list_done & latency_affine;
  assign ev_latency = latency;

  // settle wait and carried ctu end after an outside take
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_wait <= '0;
    end else begin
      settle_wait <= {settle_wait[0], outside_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_ctu_taken <= offered.last_ctu;
    end
  end

  assign row_inside = {ctu_row, 4'd0} < {1'b0, pic_height};
  assign carried_end = settle_wait[1] & last_ctu_taken & row_inside;

  always_ff @(posedge clk) begin
    if (!rst && carried_end) begin
      assert (!ready && !hold);
    end
  end

  // The next kept cu starts a ctu when an outside cu started it. The flag stays
  // until the handoff, because the fetch and the builders read first_ctu up to then.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_carried <= 1'b0;
    end else if (take & skip & new_ctu) begin
      start_carried <= 1'b1;
    end else if (handoff) begin
      start_carried <= 1'b0;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      discarded <= 1'b0;
      outside_taken <= 1'b0;
    end else begin
      accepted <= take;
      discarded <= take & discard;
      outside_taken <= take & skip;
    end
  end

  assign ev_cu_accepted = accepted;
  assign ev_discard = discarded;
  assign ev_outside = outside_taken;
  assign front_busy = hold;
  assign wait_first = waiting_first;

endmodule
