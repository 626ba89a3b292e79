--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -84,7 +84,7 @@
   logic             read_address_next;
   logic             write_go;
   logic             read_go;
-  logic             write_mapped;
+  logic             write_allowed;
   logic [31:0]      read_value;
   logic             read_mapped;
 
@@ -187,13 +187,14 @@
   end
 
   // Write decode
-  always_comb begin
-    case (write_word)
-      10'd0, 10'd1, 10'd2, 10'd3, 10'd4, 10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13,
-      10'd16, 10'd17, 10'd18: write_mapped = 1'b1;
-      default: write_mapped = write_word >= 10'd20 && write_word <= 10'd31;
-    endcase
-  end
+  // Only the RW registers and IRQ_STATUS take a write, and every other address answers SLVERR.
+  // Comparisons, not a case table, keep synthesis from making the decode a ROM whose output
+  // register would stand in for part of write_word.
+  assign write_allowed = write_word == ADDR_CONTROL[11:2] || write_word == ADDR_IRQ_STATUS[11:2] ||
+                         write_word == ADDR_IRQ_ENABLE[11:2] || write_word == ADDR_H_TOTAL[11:2] ||
+                         write_word == ADDR_H_ACTIVE[11:2] || write_word == ADDR_V_TOTAL[11:2] ||
+                         write_word == ADDR_V_ACTIVE[11:2] || write_word == ADDR_START_DELAY[11:2] ||
+                         write_word == ADDR_PAYLOAD_ID[11:2];
 
   // Register writes
   assign control_written = merge({28'd0, control}, write_data, write_strobe);
@@ -217,7 +218,7 @@
       start_delay_setting <= RESET_START_DELAY;
       payload_id_setting <= RESET_PAYLOAD_ID;
     end else if (write_go) begin
-      cfg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
+      cfg_bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
       case (write_word)
         ADDR_CONTROL[11:2]: control <= control_written[3:0];
         ADDR_IRQ_ENABLE[11:2]: irq_enable <= irq_enable_written[15:0] & IRQ_MASK[15:0];
