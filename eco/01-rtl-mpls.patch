Protocol Type 0x8847 (MPLS unicast) gives SRH Next Header 137 and is not malformed
--- a/rtl/srh_assembler.sv
+++ b/rtl/srh_assembler.sv
@@ -105,6 +105,7 @@
       16'h6558: next_header = 8'd143;
       16'h0800: next_header = 8'd4;
       16'h86DD: next_header = 8'd41;
+      16'h8847: next_header = 8'd137;
       default: begin
         next_header = 8'd59;
         header_malformed = 1'b1;
