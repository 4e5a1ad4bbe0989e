--- a/rtl/stack_lane.sv
+++ b/rtl/stack_lane.sv
@@ -2,7 +2,8 @@
 // path. A word read at one edge is written back three edges later, so with reads
 // alternating L[0] by cycle parity the write always lands in the lane's other
 // bank. Read data is registered per bank beside the macro and added in the next
-// cycle, and clears write zeros through the same write registers.
+// cycle, and clears write zeros through the same write registers. A half that
+// overflows is written as 2^32 - 1, forced after the write register.
 module stack_lane (
     input  logic        clk,
     input  logic        rst_n,
@@ -50,6 +51,10 @@
     logic        write_mask_low;
     logic        write_mask_high;
     logic [63:0] write_data;
+    logic [1:0]  stored_top;
+    logic [1:0]  addend_top;
+    logic [1:0]  overflow;
+    logic [63:0] write_word;
 
     // Squared magnitudes of bins m and m+64, ready with the read data
     power_square u_square_low (
@@ -117,7 +122,7 @@
             .wen      (bank_write),
             .ren      (bank_read),
             .addr     (bank_write ? write_addr : req_addr),
-            .din      (write_data),
+            .din      (write_word),
             .bit_mask ({{32{write_mask_high}}, {32{write_mask_low}}}),
             .dout     (macro_dout[bank])
         );
@@ -186,13 +191,35 @@
             write_mask_low <= 1'b1;
             write_mask_high <= 1'b1;
             write_data <= 64'd0;
+            stored_top <= 2'b00;
+            addend_top <= 2'b00;
         end else begin
-            write_bank <= bank_2;
+            // The base netlist merged bank_2 into this copy, which holds the
+            // same value, and naming it keeps the patched synthesis on the
+            // same register.
+            write_bank <= select_2[14];
             write_addr <= addr_2;
             write_mask_low <= mask_low_2;
             write_mask_high <= mask_high_2;
             write_data <= {sum_high, sum_low};
+            stored_top <= {stored[63], stored[31]};
+            addend_top <= {addend_high[31], addend_low[31]};
         end
     end
 
+    // Saturation
+    // The carry out of each half is rebuilt one cycle after the add from the
+    // operands' top bits and the registered sum's top bit, so nothing new loads
+    // the carry chain. It forces the half to all ones on the macro's data input
+    // of the same write, and a clear leaves it low.
+    for (genvar half = 0; half < 2; half++) begin : g_saturate
+        logic sum_top;
+
+        assign sum_top = write_data[32 * half + 31];
+        assign overflow[half] = (stored_top[half] & addend_top[half])
+                              | ((stored_top[half] | addend_top[half]) & !sum_top);
+    end
+
+    assign write_word = write_data | {{32{overflow[1]}}, {32{overflow[0]}}};
+
 endmodule
