diff --git a/rtl/amv.sv b/rtl/amv.sv
index 696f96e..d8389ae 100644
--- a/rtl/amv.sv
+++ b/rtl/amv.sv
@@ -90,6 +90,7 @@ module amv
   logic        status_busy;
   logic        status_core_reset;
   logic        status_wait_first;
+  logic        status_output_wait;
   logic [2:0]  error_flags;
   logic [31:0] cu_count;
   logic [7:0]  list_latency;
@@ -117,6 +118,7 @@ module amv
     .status_busy       (status_busy),
     .status_core_reset (status_core_reset),
     .status_wait_first (status_wait_first),
+    .status_output_wait (status_output_wait),
     .error_flags       (error_flags),
     .cu_count          (cu_count),
     .list_latency      (list_latency),
@@ -152,11 +154,13 @@ module amv
     .merge_index_error (ev_merge_index_error),
     .busy              (front_busy | ~builders_idle | field_busy),
     .wait_first        (wait_first),
+    .output_stall      (fo_valid & ~fo_ready),
     .latency_clear     (latency_clear),
     .error_clear       (error_clear),
     .status_busy       (status_busy),
     .status_core_reset (status_core_reset),
     .status_wait_first (status_wait_first),
+    .status_output_wait (status_output_wait),
     .error_flags       (error_flags),
     .cu_count          (cu_count),
     .list_latency      (list_latency)
diff --git a/rtl/amv_axi_regs.sv b/rtl/amv_axi_regs.sv
index 33a9d9c..aaf3974 100644
--- a/rtl/amv_axi_regs.sv
+++ b/rtl/amv_axi_regs.sv
@@ -27,6 +27,7 @@ module amv_axi_regs (
   input  logic        status_busy,
   input  logic        status_core_reset,
   input  logic        status_wait_first,
+  input  logic        status_output_wait,
   input  logic [2:0]  error_flags,
   input  logic [31:0] cu_count,
   input  logic [7:0]  list_latency,
@@ -49,7 +50,7 @@ module amv_axi_regs (
   localparam logic [9:0] WORD_LIST_LATENCY = 10'd5;
   localparam logic [9:0] WORD_ID = 10'd6;
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_5602;
+  localparam logic [31:0] ID_VALUE = 32'h414D_5603;
 
   logic        aw_full;
   logic        aw_full_next;
@@ -165,7 +166,7 @@ module amv_axi_regs (
     case (ar_word)
       WORD_CTRL: read_value = {30'd0, cfg_bipred_zero, cfg_enable};
       WORD_PIC_SIZE: read_value = {6'd0, cfg_pic_height, 6'd0, cfg_pic_width};
-      WORD_STATUS: read_value = {29'd0, status_wait_first, status_core_reset, status_busy};
+      WORD_STATUS: read_value = {28'd0, status_output_wait, status_wait_first, status_core_reset, status_busy};
       WORD_ERROR: read_value = {29'd0, error_flags};
       WORD_CU_COUNT: read_value = cu_count;
       WORD_LIST_LATENCY: read_value = {24'd0, list_latency};
diff --git a/rtl/amv_core_status.sv b/rtl/amv_core_status.sv
index d60e368..8ff214a 100644
--- a/rtl/amv_core_status.sv
+++ b/rtl/amv_core_status.sv
@@ -11,6 +11,7 @@ module amv_core_status (
   input  logic        merge_index_error,
   input  logic        busy,
   input  logic        wait_first,
+  input  logic        output_stall,
 
   // requests from the cfg domain
   input  logic        latency_clear,
@@ -19,6 +20,7 @@ module amv_core_status (
   output logic        status_busy,
   output logic        status_core_reset,
   output logic        status_wait_first,
+  output logic        status_output_wait,
   output logic [2:0]  error_flags,
   output logic [31:0] cu_count,
   output logic [7:0]  list_latency
@@ -70,9 +72,11 @@ module amv_core_status (
     if (rst) begin
       status_busy <= 1'b0;
       status_wait_first <= 1'b0;
+      status_output_wait <= 1'b0;
     end else begin
       status_busy <= busy;
       status_wait_first <= wait_first;
+      status_output_wait <= output_stall;
     end
   end
 
