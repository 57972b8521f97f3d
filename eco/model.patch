diff -ruN a/model/amv_model_pkg.sv b/model/amv_model_pkg.sv
--- a/model/amv_model_pkg.sv
+++ b/model/amv_model_pkg.sv
@@ -95,11 +95,11 @@
   function automatic string fault_name(int code);
     case (code)
       FAULT_ENABLE: return "first CU of a picture taken while CTRL.enable is 0";
-      FAULT_PICTURE_SIZE: return "picture size outside 1..960 by 1..540";
+      FAULT_PICTURE_SIZE: return "picture size above 960 by 540";
       FAULT_DESCRIPTOR: return "descriptor field out of its legal range";
-      FAULT_OUTSIDE: return "CU outside its CTU or the picture";
+      FAULT_OUTSIDE: return "CU outside its CTU";
       FAULT_CTU_ORDER: return "first_ctu and last_ctu out of sequence";
-      FAULT_UNWRITTEN: return "available position reads a store entry not written in this picture";
+      FAULT_UNWRITTEN: return "available position reads a store entry not written since the core reset";
       FAULT_HELD: return "B2 of a CTU corner without held entries of the left CTU";
       default: return "unknown fault";
     endcase
@@ -216,11 +216,13 @@
     bit [31:0] cu_count;
     bit error_discarded;
     bit error_merge_index;
+    bit error_outside;
 
     // results of the last take()
     // The beats form a set with last always 0, because the quad order inside a CU is free.
     logic [319:0] beats[$];
     bit discarded;
+    bit outside;
     bit merge_index_error;
     bit list_built;
     candidate_t merge_list[5];
@@ -251,6 +253,7 @@
     int decoded[32];
     int affine_count;
     bit ctu_open;
+    bit ctu_has_outside;
 
     // current CU
     logic [191:0] descriptor;
@@ -293,12 +296,14 @@
       cu_count = 0;
       error_discarded = 0;
       error_merge_index = 0;
+      error_outside = 0;
       bipred_zero = 0;
       picture_width = 0;
       picture_height = 0;
       ctu_col = 0;
       ctu_row = 0;
       ctu_open = 0;
+      ctu_has_outside = 0;
       held_valid = 0;
       held_first_column = -1;
       affine_count = 0;
@@ -307,9 +312,10 @@
       clear_results();
     endfunction
 
-    function void clear_errors(logic [1:0] mask);
+    function void clear_errors(logic [2:0] mask);
       if (mask[0]) error_discarded = 0;
       if (mask[1]) error_merge_index = 0;
+      if (mask[2]) error_outside = 0;
     endfunction
 
     // whether the intake may take this descriptor now
@@ -357,12 +363,11 @@
         bipred_zero = register_bipred_zero;
         picture_width = register_width;
         picture_height = register_height;
-        if (picture_width < 1 || picture_width > 960 || picture_height < 1 || picture_height > 540)
+        if (picture_width > 960 || picture_height > 540)
           add_fault(FAULT_PICTURE_SIZE);
         ctu_col = 0;
         ctu_row = 0;
         held_valid = 0;
-        forget_stores();
         start_ctu();
       end
       else if (first_ctu) begin
@@ -373,7 +378,6 @@
           ctu_row = ctu_row + 1;
           held_valid = 0;
         end
-        if (ctu_row >= ctu_rows()) add_fault(FAULT_OUTSIDE);
         start_ctu();
       end
       else if (!ctu_open) begin
@@ -383,6 +387,20 @@
 
       decode(data);
 
+      // A CU outside the picture is discarded after its CTU position is taken. The stores keep what
+      // they hold, and a last_ctu that it carries still ends the CTU.
+      if (outside_picture()) begin
+        discarded = 1;
+        outside = 1;
+        error_outside = 1;
+        ctu_has_outside = 1;
+        if (last_ctu) begin
+          if (ctu_row < ctu_rows()) end_ctu();
+          ctu_open = 0;
+        end
+        return 1;
+      end
+
       // neighbours as they stand before this CU writes
       positions[POSITION_A0] = read_position(cu_x - 1, cu_y + height_units);
       positions[POSITION_A1] = read_position(cu_x - 1, cu_y + height_units - 1);
@@ -430,6 +448,7 @@
     function void clear_results();
       beats.delete();
       discarded = 0;
+      outside = 0;
       merge_index_error = 0;
       list_built = 0;
       for (int index = 0; index < 5; index++) merge_list[index] = '0;
@@ -476,21 +495,27 @@
       return (picture_height + 15) >> 4;
     endfunction
 
-    // a new CTU swaps the column sets and CP stores and starts an empty field
+    // A new CTU swaps the column sets and CP stores and starts with no unit decoded. The stores keep
+    // their contents, which a CU next to an outside CU can read.
     function void start_ctu();
       current_set = 1 - current_set;
-      for (int index = 0; index < 64; index++) cp_store[current_set][index] = '0;
-      for (int y = 0; y < 32; y++) column_set[current_set][y] = '0;
-      for (int x = 0; x < 32; x++) begin
-        decoded[x] = 0;
-        for (int y = 0; y < 32; y++) field_store[x][y] = '0;
-      end
+      for (int x = 0; x < 32; x++) decoded[x] = 0;
       affine_count = 0;
+      ctu_has_outside = 0;
+    endfunction
+
+    function bit outside_picture();
+      return 32 * ctu_col + cu_x + width_units > 2 * picture_width ||
+             32 * ctu_row + cu_y + height_units > 2 * picture_height ||
+             ctu_row >= ctu_rows();
     endfunction
 
     // The columns are held before the bottom-row copy, because the next CTU's first CU reads B2 as it stood before.
     function void end_ctu();
       int column;
+
+      // a picture width of 0 has no CTU column
+      if (ctu_col >= ctu_columns()) return;
       for (int index = 0; index < 16; index++) held_columns[index] = line_store[16 * ctu_col + index];
       held_first_column = 16 * ctu_col;
       held_valid = 1;
@@ -500,7 +525,7 @@
         if (column < picture_width) begin
           unit_t unit;
           unit = field_store[2 * index + 1][31];
-          if (!unit.written) add_fault(FAULT_UNWRITTEN);
+          if (!unit.written && !ctu_has_outside) add_fault(FAULT_UNWRITTEN);
           unit.first_column = 10'(16 * ctu_col + (int'(unit.cu_x) >> 1));
           unit.sub8 = 0;
           unit.cu_x = 0;
@@ -531,10 +556,7 @@
       end
       if (kind[1] && (log2_w < 4 || log2_h < 4)) add_fault(FAULT_DESCRIPTOR);
       if ((kind == 2'd1 || kind == 2'd3) && data[23:22] == 2'd0) add_fault(FAULT_DESCRIPTOR);
-      if (cu_x + width_units > 32 || cu_y + height_units > 32 ||
-          32 * ctu_col + cu_x + width_units > 2 * picture_width ||
-          32 * ctu_row + cu_y + height_units > 2 * picture_height)
-        add_fault(FAULT_OUTSIDE);
+      if (cu_x + width_units > 32 || cu_y + height_units > 32) add_fault(FAULT_OUTSIDE);
     endfunction
 
     // neighbour reads
@@ -1103,8 +1125,8 @@
 
     // debug
     function void show();
-      $display("amv_model: CU %0d at (%0d, %0d) of CTU (%0d, %0d), %0dx%0d, kind %0d, discarded %0d",
-               cu_count, cu_x, cu_y, ctu_col, ctu_row, 1 << log2_w, 1 << log2_h, kind, discarded);
+      $display("amv_model: CU %0d at (%0d, %0d) of CTU (%0d, %0d), %0dx%0d, kind %0d, discarded %0d, outside %0d",
+               cu_count, cu_x, cu_y, ctu_col, ctu_row, 1 << log2_w, 1 << log2_h, kind, discarded, outside);
       for (int index = 0; index < 7; index++)
         $display("  position %0d: available %0d source %0d inter_dir %0d affine %0d", index,
                  positions[index].available, positions[index].source, positions[index].unit.inter_dir,
