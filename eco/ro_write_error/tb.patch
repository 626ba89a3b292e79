--- a/tb/loess_h2s_tb.sv
+++ b/tb/loess_h2s_tb.sv
@@ -330,26 +330,48 @@
     REG_UNDERFLOW_COUNT + 12'h8, REG_UNDERFLOW_COUNT + 12'hC, REG_ANC_DROP_COUNT,
     REG_ANC_DROP_COUNT + 12'h4, REG_ANC_DROP_COUNT + 12'h8, REG_ANC_DROP_COUNT + 12'hC};
 
-  // Registers, and a table of the mapped word addresses so that call sites stay small
+  logic [11:0] read_only_list[$] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_RASTER_LINE,
+    REG_RASTER_FRAME, REG_WINDOW_MISS_COUNT, REG_WINDOW_MISS_COUNT + 12'h4,
+    REG_WINDOW_MISS_COUNT + 12'h8, REG_WINDOW_MISS_COUNT + 12'hC, REG_UNDERFLOW_COUNT,
+    REG_UNDERFLOW_COUNT + 12'h4, REG_UNDERFLOW_COUNT + 12'h8, REG_UNDERFLOW_COUNT + 12'hC,
+    REG_ANC_DROP_COUNT, REG_ANC_DROP_COUNT + 12'h4, REG_ANC_DROP_COUNT + 12'h8,
+    REG_ANC_DROP_COUNT + 12'hC};
+
+  // Registers, and tables of the mapped and read-only word addresses so that call sites stay
+  // small
   bit mapped_word[1024];
+  bit read_only_word[1024];
 
   initial begin
-    foreach (mapped_word[i])
+    foreach (mapped_word[i]) begin
       mapped_word[i] = 0;
+      read_only_word[i] = 0;
+    end
     foreach (register_list[i])
       mapped_word[register_list[i][11:2]] = 1;
+    foreach (read_only_list[i])
+      read_only_word[read_only_list[i][11:2]] = 1;
   end
 
   function automatic bit mapped(logic [11:0] address);
     return mapped_word[address[11:2]] && address[1:0] == 0;
   endfunction
 
+  // Only the RW registers and IRQ_STATUS take a write, and every other address answers SLVERR
+  function automatic bit writable(logic [11:0] address);
+    return mapped(address) && !read_only_word[address[11:2]];
+  endfunction
+
+  function automatic logic [1:0] write_response_of(logic [11:0] address);
+    return writable(address) ? AXI_OKAY : AXI_SLVERR;
+  endfunction
+
   task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
     logic [1:0] response;
     u_axi.write(address, data, strobe, response);
     expect_equal($sformatf("write response at %03h", address), response,
-                 mapped(address) ? AXI_OKAY : AXI_SLVERR);
+                 write_response_of(address));
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
@@ -918,6 +940,7 @@
     logic [31:0] data;
     logic [1:0] write_response;
     logic [1:0] read_response;
+    logic [3:0] strobes[2] = '{4'hF, 4'h0};
     watchdog_us = 40;
     reset_all();
     test_scan_mode();
@@ -963,6 +986,88 @@
     reg_write(REG_DROP_COUNT, 32'h1234);
     reg_expect(REG_DROP_COUNT, 0);
 
+    // Each RO register is written with every strobe and with none, then an RW register and an
+    // address outside the map. The links are off and the input is idle here, so no counter or
+    // STATUS bit moves, and the whole map must read as before apart from the RW writes.
+    begin
+      logic [11:0] targets[$] = '{REG_IRQ_ENABLE, REG_H_TOTAL, REG_H_ACTIVE, REG_V_TOTAL,
+                                  REG_V_ACTIVE, REG_START_DELAY, REG_PAYLOAD_ID};
+      logic [11:0] outside[$] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h04C,
+                                  12'h080, 12'hFFC};
+      logic [31:0] expected[logic [11:0]];
+      foreach (register_list[i]) begin
+        reg_read(register_list[i], data);
+        expected[register_list[i]] = data;
+      end
+      foreach (read_only_list[i]) begin
+        logic [11:0] address = read_only_list[i];
+        logic [11:0] target = targets[i % targets.size()];
+        logic [31:0] original;
+        logic [31:0] value = $urandom;
+        reg_read(address, original);
+        foreach (strobes[k]) begin
+          reg_write(address, ~original, strobes[k]);
+          reg_expect(address, original);
+        end
+        if (target == REG_IRQ_ENABLE)
+          value &= IRQ_BITS;
+        else if (target != REG_PAYLOAD_ID)
+          value &= RASTER_BITS;
+        reg_write(target, value);
+        reg_expect(target, value);
+        expected[target] = value;
+        reg_write(outside[i % outside.size()], ~original);
+      end
+      foreach (register_list[i])
+        reg_expect(register_list[i], expected[register_list[i]]);
+    end
+
+    // Requests that meet on an RO register: a read of it or of another register presented with
+    // the write, and AW and W in either order with either strobe, leave it unchanged
+    foreach (read_only_list[i]) begin
+      logic [11:0] address = read_only_list[i];
+      logic [31:0] original;
+      logic [31:0] payload_id;
+      logic [31:0] value = $urandom;
+      logic [1:0] response;
+      reg_read(address, original);
+      reg_read(REG_PAYLOAD_ID, payload_id);
+      u_axi.write_and_read(address, ~original, address, write_response, data, read_response);
+      expect_equal($sformatf("response of the write at %03h presented with its read", address),
+                   write_response, AXI_SLVERR);
+      expect_equal($sformatf("read of %03h presented with its write", address), data, original);
+      expect_equal($sformatf("response of the read of %03h presented with its write", address),
+                   read_response, AXI_OKAY);
+      u_axi.write_and_read(address, ~original, REG_PAYLOAD_ID, write_response, data,
+                           read_response);
+      expect_equal($sformatf("response of the write at %03h presented with a read of PAYLOAD_ID",
+                             address), write_response, AXI_SLVERR);
+      expect_equal($sformatf("PAYLOAD_ID read with a write at %03h", address), data, payload_id);
+      u_axi.write_and_read(REG_PAYLOAD_ID, value, address, write_response, data, read_response);
+      expect_equal($sformatf("response of the PAYLOAD_ID write presented with a read of %03h",
+                             address), write_response, AXI_OKAY);
+      expect_equal($sformatf("read of %03h presented with a PAYLOAD_ID write", address), data,
+                   original);
+      expect_equal($sformatf("response of the read of %03h presented with a PAYLOAD_ID write",
+                             address), read_response, AXI_OKAY);
+      reg_expect(REG_PAYLOAD_ID, value);
+      for (int kind = 4; kind <= 5; kind++)
+        foreach (strobes[k]) begin
+          u_axi.write(address, ~original, strobes[k], response, kind);
+          expect_equal($sformatf("%s write response at %03h with strobes %h",
+                                 kind == 4 ? "W-first" : "AW-first", address, strobes[k]),
+                       response, AXI_SLVERR);
+          reg_expect(address, original);
+        end
+    end
+    for (int kind = 4; kind <= 5; kind++) begin
+      logic [1:0] response;
+      u_axi.write(12'h03C, 32'hFFFF_FFFF, 4'hF, response, kind);
+      expect_equal($sformatf("%s write response outside the map", kind == 4 ? "W-first" :
+                             "AW-first"), response, AXI_SLVERR);
+      reg_expect(12'h03C, 0);
+    end
+
     // W before AW, and AW before W
     begin
       logic [1:0] response;
@@ -975,26 +1080,31 @@
     end
 
     // Writes in flight: each W beat is offered while the write before it waits for its address
-    // or its slow response, and every register takes its own data
+    // or its slow response, every RW register takes its own data, and the write to ID between
+    // them answers SLVERR
     for (int lag = 0; lag < 2; lag++) begin
-      logic [11:0] addresses[$] = '{REG_H_TOTAL, REG_H_ACTIVE, REG_V_ACTIVE, REG_PAYLOAD_ID};
+      logic [11:0] addresses[$] = '{REG_H_TOTAL, REG_ID, REG_H_ACTIVE, REG_V_ACTIVE,
+                                    REG_PAYLOAD_ID};
       logic [31:0] values[$];
       logic [1:0] responses[$];
       foreach (addresses[i])
-        values.push_back(addresses[i] == REG_PAYLOAD_ID ? $urandom : $urandom & 32'hFFFF);
+        values.push_back(addresses[i] inside {REG_PAYLOAD_ID, REG_ID} ? $urandom :
+                         $urandom & 32'hFFFF);
       u_axi.address_lag = lag == 0 ? 3 : 0;
       u_axi.response_lag = lag == 0 ? 5 : 2;
       u_axi.write_queued(addresses, values, responses);
       expect_equal("responses to the writes in flight", responses.size(), addresses.size());
       foreach (responses[i])
-        expect_equal($sformatf("response to write %0d in flight", i), responses[i], AXI_OKAY);
+        expect_equal($sformatf("response to write %0d in flight", i), responses[i],
+                     write_response_of(addresses[i]));
       foreach (addresses[i])
-        reg_expect(addresses[i], values[i]);
+        reg_expect(addresses[i], writable(addresses[i]) ? values[i] : reset_value(addresses[i]));
     end
 
     // A write and a read of one register presented together: the write comes first
     u_axi.write_and_read(REG_V_TOTAL, 32'h0000_0777, REG_V_TOTAL, write_response, data,
                          read_response);
+    expect_equal("response of the write presented with a read", write_response, AXI_OKAY);
     expect_equal("read presented with a write", data, 32'h777);
     expect_equal("response of the read presented with a write", read_response, AXI_OKAY);
 
