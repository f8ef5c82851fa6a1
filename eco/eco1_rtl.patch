--- a/rtl/nlu_ahb_regs.sv
+++ b/rtl/nlu_ahb_regs.sv
@@ -86,7 +86,7 @@
   logic [9:2] address_reg;
   logic beta_reg;
   logic load_reg;
-  logic [1:0] error_reg;
+  logic [2:0] error_reg;
   logic [31:0] hrdata_reg;
   nlu_config_t shadow_reg;
 
@@ -209,16 +209,21 @@
   end
 
   // control and error flags
-  logic [1:0] error_clear;
-  logic [1:0] error_next;
+  logic table_refused;
+  logic [2:0] error_clear;
+  logic [2:0] error_next;
+
+  // A gamma or beta write refused in its address phase. One taken in reset
+  // can raise it too, and the flag's reset then wins.
+  assign table_refused = data_phase_free & address_taken & ahb_hwrite & table_mapped & address_error;
 
-  assign error_clear = (register_write && data_index == REG_ERROR) ? ahb_hwdata[1:0] : 2'b00;
-  assign error_next = (error_reg & ~error_clear) | {mode_event, length_event};
+  assign error_clear = (register_write && data_index == REG_ERROR) ? ahb_hwdata[2:0] : 3'b000;
+  assign error_next = (error_reg & ~error_clear) | {table_refused, mode_event, length_event};
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       load_reg <= 1'b0;
-      error_reg <= 2'b00;
+      error_reg <= 3'b000;
     end else begin
       error_reg <= error_next;
       if (register_write && data_index == REG_CTRL) begin
@@ -269,7 +274,7 @@
       REG_ID: read_value = ID_VALUE;
       REG_CTRL: read_value[1:0] = {load_reg, commit_pending};
       REG_STATUS: read_value[2:0] = {config_valid, window_open & load_reg, commit_pending};
-      REG_ERROR: read_value[1:0] = error_next;
+      REG_ERROR: read_value[2:0] = error_next;
       REG_SM_LEN: read_value[10:0] = shadow_next.sm_len;
       REG_SM_SCALE: read_value[15:0] = shadow_next.sm_scale;
       REG_LN_LEN: read_value[10:0] = shadow_next.ln_len;
