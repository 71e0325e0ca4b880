--- a/tb/unit/axil_regs_tb.sv
+++ b/tb/unit/axil_regs_tb.sv
@@ -5,6 +5,7 @@
 
   logic        clk = 1'b0;
   logic        reset_n;
+  logic        gate_reset_n;
   logic        scan_en;
   logic [7:0]  s_axil_awaddr;
   logic        s_axil_awvalid;
@@ -31,11 +32,16 @@
   logic        status_synced;
   logic        break_clear;
 
+  // Outside test mode the synchronizer gives both resets from its second stage
+  assign gate_reset_n = reset_n;
+
   axil_regs dut (.*);
 
   always #5 clk = ~clk;
 
   // register model
+  localparam logic [31:0] REVISION = 32'h0000_0104;
+
   logic [8:0]  model_cell_id;
   logic [5:0]  model_coeff;
   logic [31:0] model_modulation_low;
@@ -56,8 +62,8 @@
   logic        expect_break_clear;
   logic        in_reset;
   int          errors;
-  int          writes_by_word [9];
-  int          reads_by_word [9];
+  int          writes_by_word [10];
+  int          reads_by_word [10];
   int          commits;
   int          break_clears;
   int          address_first;
@@ -70,7 +76,7 @@
   int          cycle;
 
   function automatic int word_class(input logic [7:0] address);
-    return address[7:2] < 8 ? int'(address[7:2]) : 8;
+    return address[7:2] < 9 ? int'(address[7:2]) : 9;
   endfunction
 
   task automatic model_reset();
@@ -100,6 +106,7 @@
       6'd4: return {14'b0, model_modulation_high};
       6'd5: return {7'b0, model_allocation};
       6'd7: return {30'b0, status_synced, status_break};
+      6'd8: return REVISION;
       default: return '0;
     endcase
   endfunction
@@ -143,6 +150,7 @@
           break_clears++;
         end
       end
+      // REVISION is read-only
       default: ;
     endcase
   endtask
@@ -301,6 +309,73 @@
     s_axil_araddr = 8'($urandom());
   endtask
 
+  // directed accesses with both readies high
+  task automatic read_word(input logic [7:0] address, output logic [31:0] data);
+    send_read(address, 0);
+    while (s_axil_rvalid !== 1'b1) @(negedge clk);
+    data = s_axil_rdata;
+  endtask
+
+  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_word(address, data);
+    if (data !== expected) begin
+      $error("%s: expected 0x%08h, seen 0x%08h", what, expected, data);
+      errors++;
+    end
+  endtask
+
+  task automatic write_word(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    fork
+      send_address(address, 0);
+      send_data(data, strobe, 0);
+    join
+    while (s_axil_bvalid !== 1'b1) @(negedge clk);
+    if (s_axil_bresp !== 2'b00) begin
+      $error("write of 0x%02h: response %b, expected OKAY", address, s_axil_bresp);
+      errors++;
+    end
+    @(negedge clk);
+  endtask
+
+  // REVISION as the first access after reset, from each byte address, next to
+  // its neighbours, held while the address bus shows it, and after a write
+  task automatic revision_case();
+    logic [7:0] address;
+    check_read(8'h20, REVISION, "REVISION at 0x20 in the first access after reset");
+    for (address = 8'h21; address < 8'h24; address++) begin
+      check_read(address, REVISION, $sformatf("REVISION at 0x%02h after reset", address));
+    end
+    check_read(8'h24, '0, "0x24 after reset");
+    check_read(8'h1c, model_read(8'h1c), "0x1c after reset");
+
+    // A held response must not take the decode of REVISION from the address
+    // bus, which shows 0x20 while the response waits.
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+    send_read(8'h00, 0);
+    s_axil_araddr = 8'h20;
+    repeat (3) begin
+      @(negedge clk);
+      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== model_read(8'h00)) begin
+        $error("held read of 0x00 while araddr shows 0x20: rvalid %b rdata 0x%08h",
+               s_axil_rvalid, s_axil_rdata);
+        errors++;
+      end
+    end
+    s_axil_rready = 1'b1;
+    @(negedge clk);
+
+    write_word(8'h20, '1, 4'hf);
+    for (address = 8'h20; address < 8'h24; address++) begin
+      check_read(address, REVISION, $sformatf("REVISION at 0x%02h after a write to it", address));
+    end
+    for (address = 8'h00; address < 8'h20; address += 8'h04) begin
+      check_read(address, model_read(address), $sformatf("0x%02h after a write to 0x20", address));
+    end
+    check_read(8'h24, '0, "0x24 after a write to 0x20");
+  endtask
+
   task automatic write_master();
     logic [7:0] address;
     forever begin
@@ -387,7 +462,9 @@
     reset_n = 1'b1;
     reset_release_cycle = cycle;
 
-    // reset values before any write
+    revision_case();
+
+    // reset values before any other write
     send_read(8'h00, 0);
     send_read(8'h08, 0);
     send_read(8'h14, 0);
@@ -407,7 +484,8 @@
     $display("read and write of one word at one edge %0d, resets %0d, accesses right after reset %0d",
              same_edge_read_write, resets, first_cycle_accesses);
     if (commits < 20 || break_clears < 20 || address_first < 20 || data_first < 20 || both_together < 20 ||
-        same_edge_read_write < 5 || resets < 5 || first_cycle_accesses < 5) begin
+        same_edge_read_write < 5 || resets < 5 || first_cycle_accesses < 5 ||
+        writes_by_word[8] < 20 || reads_by_word[8] < 20) begin
       $error("a case was not reached often enough");
       errors++;
     end
