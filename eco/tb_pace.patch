--- a/tests/pace/sfbc_decoder_pace_tb.sv
+++ b/tests/pace/sfbc_decoder_pace_tb.sv
@@ -19,7 +19,9 @@
   localparam logic [7:0] AddrAlloc = 8'h14;
   localparam logic [7:0] AddrCommit = 8'h18;
   localparam logic [7:0] AddrStatus = 8'h1c;
+  localparam logic [7:0] AddrRevision = 8'h20;
   localparam logic [31:0] IdValue = 32'h5346_4243;
+  localparam logic [31:0] RevisionValue = 32'h0000_0104;
 
   // After both resets the read at edge 3 can come before or after the
   // first symbol 0 sets SYNCED, so only the other bits are known there.
@@ -476,7 +478,8 @@
 
   // STATUS depends on the core, so the program checks it where it knows it
   function automatic logic [32:0] register_value(logic [7:0] address);
-    if (address >= 8'h20) return {1'b1, 32'h0};
+    if (address[7:2] == AddrRevision[7:2]) return {1'b1, RevisionValue};
+    if (address >= 8'h24) return {1'b1, 32'h0};
     if (address[7:2] == 6'd7) return {1'b0, 32'h0};
     return {1'b1, registers[address[4:2]]};
   endfunction
@@ -780,6 +783,7 @@
   task automatic read_registers(input logic [31:0] status, input string where);
     logic [31:0] data;
     for (int word = 0; word < 7; word++) axil_read(AddrId + 8'(4 * word), data);
+    axil_read(AddrRevision + 8'(answers % 4), data);
     axil_read(8'h20 + 8'(4 * random_range(0, 55)), data);
     read_status(status, where);
   endtask
