diff -ruN a/rtl/amv.sv b/rtl/amv.sv
--- a/rtl/amv.sv
+++ b/rtl/amv.sv
@@ -86,11 +86,11 @@
   logic [9:0]  cfg_pic_height;
   logic        cfg_in_reset;
   logic        latency_clear;
-  logic [1:0]  error_clear;
+  logic [2:0]  error_clear;
   logic        status_busy;
   logic        status_core_reset;
   logic        status_wait_first;
-  logic [1:0]  error_flags;
+  logic [2:0]  error_flags;
   logic [31:0] cu_count;
   logic [7:0]  list_latency;
 
@@ -132,6 +132,7 @@
   // core status
   logic       ev_cu_accepted;
   logic       ev_discard;
+  logic       ev_outside;
   logic       ev_latency_valid;
   logic [7:0] ev_latency;
   logic       ev_merge_index_error;
@@ -147,6 +148,7 @@
     .latency_valid     (ev_latency_valid),
     .latency           (ev_latency),
     .discard_event     (ev_discard),
+    .outside_event     (ev_outside),
     .merge_index_error (ev_merge_index_error),
     .busy              (front_busy | ~builders_idle | field_busy),
     .wait_first        (wait_first),
@@ -175,6 +177,7 @@
   logic         ctu_parity;
   logic         last_row;
   logic [4:0]   ctu_columns;
+  logic         carried_end;
   logic         wb_edges_done;
   logic         wb_copy_done;
   logic         list_done;
@@ -208,8 +211,10 @@
     .ctu_parity       (ctu_parity),
     .last_row         (last_row),
     .ctu_columns      (ctu_columns),
+    .carried_end      (carried_end),
     .ev_cu_accepted   (ev_cu_accepted),
     .ev_discard       (ev_discard),
+    .ev_outside       (ev_outside),
     .ev_latency_valid (ev_latency_valid),
     .ev_latency       (ev_latency),
     .front_busy       (front_busy),
@@ -402,6 +407,10 @@
     .cu_last_ctu    (wb_cu_last_ctu),
     .cu_last_row    (wb_cu_last_row),
     .cu_ctu_columns (wb_cu_ctu_columns),
+    .carried_end    (carried_end),
+    .end_ctu_col    (ctu_col),
+    .end_last_row   (last_row),
+    .end_columns    (ctu_columns),
     .edge_valid     (edge_valid),
     .edge_mv        (edge_mv),
     .edge_right     (edge_right),
diff -ruN a/rtl/amv_axi_regs.sv b/rtl/amv_axi_regs.sv
--- a/rtl/amv_axi_regs.sv
+++ b/rtl/amv_axi_regs.sv
@@ -27,7 +27,7 @@
   input  logic        status_busy,
   input  logic        status_core_reset,
   input  logic        status_wait_first,
-  input  logic [1:0]  error_flags,
+  input  logic [2:0]  error_flags,
   input  logic [31:0] cu_count,
   input  logic [7:0]  list_latency,
 
@@ -38,7 +38,7 @@
   output logic [9:0]  cfg_pic_height,
   output logic        cfg_in_reset,
   output logic        latency_clear,
-  output logic [1:0]  error_clear
+  output logic [2:0]  error_clear
 );
 
   localparam logic [9:0] WORD_CTRL = 10'd0;
@@ -49,7 +49,7 @@
   localparam logic [9:0] WORD_LIST_LATENCY = 10'd5;
   localparam logic [9:0] WORD_ID = 10'd6;
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_5601;
+  localparam logic [31:0] ID_VALUE = 32'h414D_5602;
 
   logic        aw_full;
   logic        aw_full_next;
@@ -138,10 +138,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       latency_clear <= 1'b0;
-      error_clear <= 2'b00;
+      error_clear <= 3'b000;
     end else begin
       latency_clear <= write_fire && aw_word == WORD_LIST_LATENCY;
-      error_clear <= (write_fire && aw_word == WORD_ERROR && w_strb[0]) ? w_data_low[1:0] : 2'b00;
+      error_clear <= (write_fire && aw_word == WORD_ERROR && w_strb[0]) ? w_data_low[2:0] : 3'b000;
     end
   end
 
@@ -166,7 +166,7 @@
       WORD_CTRL: read_value = {30'd0, cfg_bipred_zero, cfg_enable};
       WORD_PIC_SIZE: read_value = {6'd0, cfg_pic_height, 6'd0, cfg_pic_width};
       WORD_STATUS: read_value = {29'd0, status_wait_first, status_core_reset, status_busy};
-      WORD_ERROR: read_value = {30'd0, error_flags};
+      WORD_ERROR: read_value = {29'd0, error_flags};
       WORD_CU_COUNT: read_value = cu_count;
       WORD_LIST_LATENCY: read_value = {24'd0, list_latency};
       WORD_ID: read_value = ID_VALUE;
diff -ruN a/rtl/amv_core_status.sv b/rtl/amv_core_status.sv
--- a/rtl/amv_core_status.sv
+++ b/rtl/amv_core_status.sv
@@ -7,26 +7,27 @@
   input  logic        latency_valid,
   input  logic [7:0]  latency,
   input  logic        discard_event,
+  input  logic        outside_event,
   input  logic        merge_index_error,
   input  logic        busy,
   input  logic        wait_first,
 
   // requests from the cfg domain
   input  logic        latency_clear,
-  input  logic [1:0]  error_clear,
+  input  logic [2:0]  error_clear,
 
   output logic        status_busy,
   output logic        status_core_reset,
   output logic        status_wait_first,
-  output logic [1:0]  error_flags,
+  output logic [2:0]  error_flags,
   output logic [31:0] cu_count,
   output logic [7:0]  list_latency
 );
 
   logic       latency_clear_seen;
-  logic [1:0] error_clear_seen;
+  logic [2:0] error_clear_seen;
   logic       latency_clear_now;
-  logic [1:0] error_clear_now;
+  logic [2:0] error_clear_now;
 
   // A request stays high for one cfg_clk cycle, which is two core cycles, and acts in the first.
   // The followers are not reset, so a core reset never makes up or repeats a request.
@@ -59,9 +60,9 @@
   // error flags, a new event wins over the clear
   always_ff @(posedge clk) begin
     if (rst)
-      error_flags <= 2'b00;
+      error_flags <= 3'b000;
     else
-      error_flags <= (error_flags & ~error_clear_now) | {merge_index_error, discard_event};
+      error_flags <= (error_flags & ~error_clear_now) | {outside_event, merge_index_error, discard_event};
   end
 
   // status levels
diff -ruN a/rtl/amv_intake.sv b/rtl/amv_intake.sv
--- a/rtl/amv_intake.sv
+++ b/rtl/amv_intake.sv
@@ -34,9 +34,11 @@
   output logic         ctu_parity,
   output logic         last_row,
   output logic [4:0]   ctu_columns,
+  output logic         carried_end,
 
   output logic         ev_cu_accepted,
   output logic         ev_discard,
+  output logic         ev_outside,
   output logic         ev_latency_valid,
   output logic [7:0]   ev_latency,
   output logic         front_busy,
@@ -64,6 +66,15 @@
   logic         latency_affine;
   logic         accepted;
   logic         discarded;
+  logic         outside;
+  logic         outside_taken;
+  logic [1:0]   settle_wait;
+  logic         last_ctu_taken;
+  logic         start_carried;
+  logic [9:0]   judged_width;
+  logic [9:0]   judged_height;
+  logic [10:0]  right_end;
+  logic [10:0]  bottom_end;
 
   // verilator lint_off UNUSEDSIGNAL
   header_t offered;
@@ -72,7 +83,10 @@
   logic    new_row;
   logic    discard;
   logic    take;
+  logic    ready_base;
   logic    ready_next;
+  logic    outside_next;
+  logic    row_inside;
 
   assign offered = header_t'(in_data[47:0]);
   assign new_ctu = offered.first_ctu | offered.first_pic;
@@ -80,13 +94,15 @@
   assign discard = waiting_first & !offered.first_pic;
 
   // acceptance interlock
-  assign ready_next = in_valid
+  assign ready_base = in_valid
                     & !ready
                     & !hold
                     & builders_idle
                     & wb_edges_done
+                    & (settle_wait == 2'd0)
                     & (!new_row | wb_copy_done)
                     & (!offered.first_pic | (cfg_enable & !cfg_in_reset));
+  assign ready_next = ready_base & (!(outside_next & offered.last_ctu) | wb_copy_done);
 
   // the source holds valid until the transfer, so a cycle with ready high ends in one
   assign take = ready & in_valid;
@@ -124,7 +140,7 @@
     if (rst) begin
       hold <= 1'b0;
     end else if (take) begin
-      hold <= !discard;
+      hold <= !discard & !outside;
     end else if (handoff) begin
       hold <= 1'b0;
     end
@@ -136,8 +152,8 @@
     end
   end
 
-  assign cu_start = take & !discard;
-  assign cu_data = in_data;
+  assign cu_start = take & !discard & !outside;
+  assign cu_data = {in_data[191:33], in_data[32] | start_carried, in_data[31:0]};
 
   // ctu of the offered cu
   always_comb begin
@@ -162,26 +178,62 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       waiting_first <= 1'b1;
-      pic_width <= '0;
-      pic_height <= '0;
       bipred_zero <= 1'b0;
       ctu_col <= '0;
       ctu_row <= '0;
       ctu_parity <= 1'b0;
-    end else if (cu_start) begin
+    end else if (take & !discard) begin
       ctu_col <= cu_ctu_col;
       ctu_row <= cu_ctu_row;
       ctu_parity <= cu_ctu_parity;
       if (offered.first_pic) begin
         waiting_first <= 1'b0;
-        pic_width <= cfg_pic_width;
-        pic_height <= cfg_pic_height;
         bipred_zero <= cfg_bipred_zero;
       end
     end
   end
 
-  // derived limits settle within three cycles of a take, and the next take comes nine or more edges later
+  // The picture size is latched one edge ahead of the take, with the sample that
+  // the judgement used, so a write to PIC_SIZE at the take cannot split the two.
+  // A first cu of a picture already waits for the copy, so the latch leaves out
+  // the wait of an outside cu, and with it the judgement's adders.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pic_width <= '0;
+      pic_height <= '0;
+    end else if (ready_base & offered.first_pic) begin
+      pic_width <= cfg_pic_width;
+      pic_height <= cfg_pic_height;
+    end
+  end
+
+  // judgement of the offered cu, in 8-sample units
+  function automatic logic [4:0] units_of(input logic [2:0] log2_size);
+    case (log2_size)
+      3'd4:    units_of = 5'd2;
+      3'd5:    units_of = 5'd4;
+      3'd6:    units_of = 5'd8;
+      3'd7:    units_of = 5'd16;
+      default: units_of = 5'd1;
+    endcase
+  endfunction
+
+  assign judged_width = offered.first_pic ? cfg_pic_width : pic_width;
+  assign judged_height = offered.first_pic ? cfg_pic_height : pic_height;
+  assign right_end = {1'b0, cu_ctu_col, 4'd0} + {7'd0, offered.cu_x[4:1]} + {6'd0, units_of(offered.log2_w)};
+  assign bottom_end = {1'b0, cu_ctu_row, 4'd0} + {7'd0, offered.cu_y[4:1]} + {6'd0, units_of(offered.log2_h)};
+
+  // a row at or beyond the picture height also fails the bottom test
+  assign outside_next = !discard & ((right_end > {1'b0, judged_width}) | (bottom_end > {1'b0, judged_height}));
+
+  // The judgement is registered with ready, since cu_start fans out too widely
+  // to take the comparison in its own cycle.
+  always_ff @(posedge clk) begin
+    outside <= outside_next;
+  end
+
+  // Derived limits settle within three cycles of a take. After a kept cu the next
+  // take comes nine or more edges later, after an outside cu the settle wait holds it off.
   function automatic logic [4:0] clamp(input logic [9:0] count);
     clamp = (count > 10'd17) ? 5'd17 : count[4:0];
   endfunction
@@ -219,7 +271,7 @@
       latency_affine <= 1'b0;
     end else if (take) begin
       latency <= '0;
-      latency_affine <= (offered.kind == KIND_MERGE || offered.kind == KIND_AMVP) & !discard;
+      latency_affine <= (offered.kind == KIND_MERGE || offered.kind == KIND_AMVP) & !discard & !outside;
     end else begin
       if (latency != 8'hff) begin
         latency <= latency + 8'd1;
@@ -233,19 +285,58 @@
   assign ev_latency_valid = list_done & latency_affine;
   assign ev_latency = latency;
 
+  // settle wait and carried ctu end after an outside take
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      settle_wait <= '0;
+    end else begin
+      settle_wait <= {settle_wait[0], outside_taken};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (take) begin
+      last_ctu_taken <= offered.last_ctu;
+    end
+  end
+
+  assign row_inside = {ctu_row, 4'd0} < pic_height;
+  assign carried_end = settle_wait[1] & last_ctu_taken & row_inside;
+
+  always_ff @(posedge clk) begin
+    if (!rst && carried_end) begin
+      assert (!ready && !hold);
+    end
+  end
+
+  // The next kept cu starts a ctu when an outside cu started it. The flag stays
+  // until the handoff, because the fetch and the builders read first_ctu up to then.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_carried <= 1'b0;
+    end else if (take & outside & new_ctu) begin
+      start_carried <= 1'b1;
+    end else if (handoff) begin
+      start_carried <= 1'b0;
+    end
+  end
+
   // status events
   always_ff @(posedge clk) begin
     if (rst) begin
       accepted <= 1'b0;
       discarded <= 1'b0;
+      outside_taken <= 1'b0;
     end else begin
       accepted <= take;
       discarded <= take & discard;
+      outside_taken <= take & outside;
     end
   end
 
   assign ev_cu_accepted = accepted;
   assign ev_discard = discarded;
+  assign ev_outside = outside_taken;
   assign front_busy = hold;
   assign wait_first = waiting_first;
 
diff -ruN a/rtl/amv_row_copy.sv b/rtl/amv_row_copy.sv
--- a/rtl/amv_row_copy.sv
+++ b/rtl/amv_row_copy.sv
@@ -2,7 +2,7 @@
   input  logic               clk,
   input  logic               rst,
 
-  // end of a ctu, at the first quad of its last cu
+  // end of a ctu, at the first quad of its last cu or from the intake
   input  logic               ctu_end,
   input  logic [5:0]         ctu_col,
   input  logic [4:0]         ctu_columns,
diff -ruN a/rtl/amv_writeback.sv b/rtl/amv_writeback.sv
--- a/rtl/amv_writeback.sv
+++ b/rtl/amv_writeback.sv
@@ -23,6 +23,12 @@
   input  logic               cu_last_row,
   input  logic [4:0]         cu_ctu_columns,
 
+  // end of a ctu whose last cu lay outside the picture
+  input  logic               carried_end,
+  input  logic [5:0]         end_ctu_col,
+  input  logic               end_last_row,
+  input  logic [4:0]         end_columns,
+
   // edge quads
   input  logic               edge_valid,
   input  mv16_t [3:0][1:0]   edge_mv,
@@ -269,14 +275,17 @@
   logic        capture_busy;
   logic [90:0] held_corner;
   logic [90:0] held_first;
+  logic        field_end;
+
+  assign field_end = cu_start & cu_last_ctu;
 
   amv_row_copy u_row_copy (
     .clk               (clk),
     .rst               (rst),
-    .ctu_end           (cu_start & cu_last_ctu),
-    .ctu_col           (cu_ctu_col),
-    .ctu_columns       (cu_ctu_columns),
-    .last_row          (cu_last_row),
+    .ctu_end           (field_end | carried_end),
+    .ctu_col           (carried_end ? end_ctu_col : cu_ctu_col),
+    .ctu_columns       (carried_end ? end_columns : cu_ctu_columns),
+    .last_row          (carried_end ? end_last_row : cu_last_row),
     .edges_idle        (~edges_pending & pool_empty),
     .fetch_field_read  ({fs_rd_en[3], fs_rd_en[0]}),
     .fetch_line_read   (ls_rd_en),
@@ -340,5 +349,7 @@
   assert property (@(posedge clk) disable iff (rst) edge_valid |-> !slot_valid[free_slot]);
   // one cu at a time: the intake waits for the edge writes before the next cu
   assert property (@(posedge clk) disable iff (rst) cu_start |-> pool_empty);
+  // the intake carries a ctu end only while no cu is in the field generator
+  assert property (@(posedge clk) disable iff (rst) carried_end |-> !field_end && pool_empty);
 
 endmodule
