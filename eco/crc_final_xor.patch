Release 1.1: the command CRC word is checked against the CRC-8 of ITU-T I.432.1
(final XOR 0x55). Applied by make to a copy of release 1.0 (flow/eco/eco.mk).

diff --git a/rtl/top/rbf_cmd_receiver.sv b/rtl/top/rbf_cmd_receiver.sv
index 93b23b9..1e7c92c 100644
--- a/rtl/top/rbf_cmd_receiver.sv
+++ b/rtl/top/rbf_cmd_receiver.sv
@@ -112,7 +112,8 @@ module rbf_cmd_receiver (
   logic crc_good;
 
   assign burst_end = collecting && !valid_q;
-  assign crc_good = last_word == {8'd0, crc};
+  // The link appends the CRC with a final XOR of 0x55 (ITU-T I.432.1).
+  assign crc_good = last_word == {8'd0, crc ^ 8'h55};
 
   always_comb begin
     case (header[15:14])
