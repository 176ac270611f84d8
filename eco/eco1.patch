--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -232,19 +232,19 @@
             realigns <= '0;
         end else begin
             if (write && reg_addr == ADDR_INGRESS_OVERFLOWS) begin
-                ingress_overflows <= '0;
+                ingress_overflows <= 16'(overflow_event);
             end else if (overflow_event && ingress_overflows != 16'hFFFF) begin
                 ingress_overflows <= ingress_overflows + 1'b1;
             end
 
             if (write && reg_addr == ADDR_EGRESS_UNDERRUNS) begin
-                egress_underruns <= '0;
+                egress_underruns <= 16'(underrun_event);
             end else if (underrun_event && egress_underruns != 16'hFFFF) begin
                 egress_underruns <= egress_underruns + 1'b1;
             end
 
             if (write && reg_addr == ADDR_REALIGNS) begin
-                realigns <= '0;
+                realigns <= 16'(realign_start);
             end else if (realign_start && realigns != 16'hFFFF) begin
                 realigns <= realigns + 1'b1;
             end
@@ -261,7 +261,7 @@
     always_comb begin
         case (reg_addr)
             ADDR_ID: read_value = 16'h5643;
-            ADDR_VERSION: read_value = 16'h0100;
+            ADDR_VERSION: read_value = 16'h0101;
             ADDR_CONTROL: read_value = {14'd0, control};
             ADDR_STATUS: read_value = status;
             ADDR_REFUSED: read_value = {4'd0, refused};
