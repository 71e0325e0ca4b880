--- a/tests/gates/sfbc_decoder_gates_tb.sv
+++ b/tests/gates/sfbc_decoder_gates_tb.sv
@@ -70,7 +70,9 @@
   localparam logic [7:0] AddrAlloc = 8'h14;
   localparam logic [7:0] AddrCommit = 8'h18;
   localparam logic [7:0] AddrStatus = 8'h1c;
+  localparam logic [7:0] AddrRevision = 8'h20;
   localparam logic [31:0] IdValue = 32'h5346_4243;
+  localparam logic [31:0] RevisionValue = 32'h0000_0104;
 
   // ports
   logic        clk;
@@ -425,7 +427,9 @@
       read_open = 1'b1;
       read_address = s_axil_araddr;
       read_known = s_axil_araddr < 8'h1c || s_axil_araddr >= 8'h20;
-      read_expected = s_axil_araddr >= 8'h20 ? 32'h0 : registers[s_axil_araddr[4:2]];
+      if (s_axil_araddr[7:2] == AddrRevision[7:2]) read_expected = RevisionValue;
+      else if (s_axil_araddr >= 8'h24) read_expected = 32'h0;
+      else read_expected = registers[s_axil_araddr[4:2]];
       ar_edge = cycle;
     end
 
@@ -541,9 +545,12 @@
     data = last_read_value;
   endtask
 
+  // REVISION and the word after it from a byte address that turns with the answers
   task automatic read_registers();
     logic [31:0] data;
     for (int word = 0; word < 7; word++) axil_read(AddrId + 8'(4 * word), data);
+    axil_read(AddrRevision + 8'(answers % 4), data);
+    axil_read(AddrRevision + 8'd4 + 8'(answers % 4), data);
   endtask
 
   task automatic write_row(input logic [151:0] row);
