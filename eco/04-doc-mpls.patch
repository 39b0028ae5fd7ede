Specification: SRH Next Header 137 for Protocol Type 0x8847

--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -241,7 +241,7 @@
      - carrier A
    * - 40
      - SRH Next Header
-     - 143 for Protocol Type 0x6558, 4 for 0x0800, 41 for 0x86DD, otherwise 59 and the header is flagged malformed
+     - 143 for Protocol Type 0x6558, 4 for 0x0800, 41 for 0x86DD, 137 for 0x8847, otherwise 59 and the header is flagged malformed
    * - 41
      - Hdr Ext Len
      - SRH length / 8 - 1
