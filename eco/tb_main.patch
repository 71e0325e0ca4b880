--- a/tb/sfbc_decoder_tb.sv
+++ b/tb/sfbc_decoder_tb.sv
@@ -17,7 +17,9 @@
   localparam logic [7:0] AddrAlloc = 8'h14;
   localparam logic [7:0] AddrCommit = 8'h18;
   localparam logic [7:0] AddrStatus = 8'h1c;
+  localparam logic [7:0] AddrRevision = 8'h20;
   localparam logic [31:0] IdValue = 32'h5346_4243;
+  localparam logic [31:0] RevisionValue = 32'h0000_0104;
 
   // Where a row's commit lands. The first four put it just after the
   // previous row's symbol 0 and need that beat held until the holding
@@ -362,6 +364,7 @@
       AddrAlloc:  return {1'b1, 7'b0, reg_alloc};
       AddrCommit: return {1'b1, 32'b0};
       AddrStatus: return {1'b0, 32'b0};
+      AddrRevision: return {1'b1, RevisionValue};
       default:    return {1'b1, 32'b0};
     endcase
   endfunction
@@ -787,6 +790,83 @@
     axil_check(AddrModHi);
     axil_check(AddrAlloc);
     axil_check(AddrCommit);
+    check_revision("with the other registers");
+  endtask
+
+  // REVISION from its byte addresses in turn
+  int revision_reads;
+
+  task automatic check_revision_at(input logic [7:0] address, input string where);
+    logic [31:0] data;
+    axil_read(address, data);
+    if (data !== RevisionValue)
+      fail($sformatf("REVISION at 0x%02h %s: expected 0x%08h, seen 0x%08h", address, where, RevisionValue, data));
+  endtask
+
+  task automatic check_revision(input string where);
+    check_revision_at(AddrRevision + 8'(revision_reads % 4), where);
+    revision_reads++;
+  endtask
+
+  // A read answered while rready is low and s_axil_araddr shows 0x20 to 0x23:
+  // four axil_clk cycles with arvalid low and the address changing, then two
+  // with the next read, of REVISION, offered. The response must hold the
+  // value loaded at the accepting edge, and the next read returns REVISION.
+  task automatic held_read(input logic [7:0] address);
+    logic [32:0] value;
+    logic [31:0] loaded;
+    logic [7:0]  next_address;
+    int target;
+    while (read_busy) tick();
+    read_busy = 1'b1;
+    target = r_count + 1;
+    value = register_value(address);
+    next_address = AddrRevision + 8'(address[3:2]);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    do tick(); while (!(axil_edge && ar_taken_cycle == cycle));
+    loaded = s_axil_rdata;
+    if (value[32] && loaded !== value[31:0])
+      fail($sformatf("held read of 0x%02h loaded 0x%08h, expected 0x%08h", address, loaded, value[31:0]));
+    for (int k = 0; k < 6; k++) begin
+      s_axil_araddr = k < 4 ? AddrRevision + 8'((k + address[3:2]) % 4) : next_address;
+      s_axil_arvalid = k >= 4;
+      do tick(); while (!axil_edge);
+      if (!s_axil_rvalid || s_axil_rdata !== loaded)
+        fail($sformatf("held read of 0x%02h: rvalid %0b rdata 0x%08h after an edge with araddr 0x%02h, loaded 0x%08h",
+                       address, s_axil_rvalid, s_axil_rdata, s_axil_araddr, loaded));
+    end
+    s_axil_rready = 1'b1;
+    while (r_count < target) tick();
+    while (!(axil_edge && ar_taken_cycle == cycle)) tick();
+    s_axil_arvalid = 1'b0;
+    while (r_count < target + 1) tick();
+    if (last_read_data !== RevisionValue)
+      fail($sformatf("read of 0x%02h offered while a response waited: 0x%08h, expected 0x%08h", next_address,
+                     last_read_data, RevisionValue));
+    read_busy = 1'b0;
+  endtask
+
+  // Writes to REVISION with every strobe pattern, address and data in
+  // either order: each answered OKAY, and every register reads as before.
+  task automatic write_revision();
+    logic [31:0] previous [9];
+    logic [31:0] data;
+    logic [31:0] written;
+    logic [7:0]  address;
+    for (int a = 0; a < 9; a++) axil_read(8'(4 * a), previous[a]);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      address = AddrRevision + 8'(strobe % 4);
+      written = strobe % 2 == 0 ? 32'hffff_ffff : random32() | 32'h0101_0101;
+      axil_write(address, written, 4'(strobe), strobe % 3, (strobe / 3) % 3);
+      for (int a = 0; a < 9; a++) begin
+        axil_read(8'(4 * a), data);
+        if (data !== previous[a])
+          fail($sformatf("after a write of 0x%08h with strobes %04b to 0x%02h, 0x%02h reads 0x%08h, before 0x%08h",
+                         written, 4'(strobe), address, 8'(4 * a), data, previous[a]));
+      end
+    end
   endtask
 
   task automatic wait_write_idle();
@@ -1186,6 +1266,7 @@
 
     // first access in the first axil_clk cycle after the reset
     tick();
+    check_revision("in the first access after power-up");
     axil_check(AddrId);
     repeat (4) tick();
   endtask
@@ -1428,9 +1509,11 @@
     begin_phase(ExpectExact);
     in_limit = row_beat_index(0);
 
-    // access in the first cycle after the reset; registers kept, BREAK cleared
+    // Access in the first cycle after the reset, REVISION first with an even
+    // seed; registers kept, BREAK cleared
     tick();
-    read_status(32'h0, "in the first cycle after rst_n");
+    if (seed % 2 == 0) check_revision("in the first access after rst_n in mid-traffic");
+    read_status(32'h0, seed % 2 == 0 ? "after rst_n" : "in the first cycle after rst_n");
     check_all_registers();
     for (int i = 0; i < row_count; i++) row_mode[i] = i == 1 ? RowBeforeOnAxil : RowPlain;
     fork
@@ -1477,6 +1560,7 @@
 
     // first access in the first axil_clk cycle after the reset
     repeat (2) tick();
+    check_revision("in the first access after axil_rst_n in mid-traffic");
     axil_check(AddrId);
     check_all_registers();
     read_status(32'h2, "after axil_rst_n in mid-subframe");
@@ -1504,6 +1588,7 @@
     in_limit = row_beat_index(0);
     tick();
     while (cycle % 2 == 1) tick();
+    check_revision("in the first access after both resets in mid-traffic");
     axil_check(AddrId);
     check_all_registers();
     read_status(32'h0, "after both resets");
@@ -2363,21 +2448,31 @@
     expect_mode = ExpectNone;
     holding = '{AddrCellId, AddrCoeff, AddrModLo, AddrModHi, AddrAlloc};
 
-    // reset values, unmapped addresses read 0
+    // Reset values, REVISION from each of its byte addresses, and 0 at the
+    // unmapped addresses, those that differ from REVISION in one bit included
     check_all_registers();
     read_status(32'h0, "after reset");
-    foreach (holding[i]) axil_check(8'h20 + 8'(4 * i));
+    for (int b = 0; b < 4; b++) check_revision_at(AddrRevision + 8'(b), "after reset");
+    foreach (holding[i]) axil_check(8'h24 + 8'(4 * i));
     axil_check(8'h3c);
     axil_check(8'h80);
     axil_check(8'hfc);
+    for (int bit_index = 2; bit_index < 8; bit_index++) axil_check(AddrRevision ^ 8'(1 << bit_index));
 
     // all ones and all zeros, RO and WO registers included
-    for (int a = 0; a < 8; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'hffff_ffff);
+    for (int a = 0; a < 9; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'hffff_ffff);
     check_all_registers();
-    for (int a = 0; a < 8; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'h0);
+    for (int a = 0; a < 9; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'h0);
     check_all_registers();
     read_status(32'h0, "after writes to other registers");
 
+    // Every word held while araddr shows REVISION, with bits 2 and 8 of the
+    // holding registers clear, then writes to REVISION
+    for (int a = 0; a < 64; a++) held_read(8'(4 * a));
+    for (int b = 1; b < 4; b++) held_read(AddrRevision + 8'(b));
+    write_revision();
+    read_status(32'h0, "after writes to REVISION");
+
     // byte strobes, with address or data first
     for (int k = 0; k < 30; k++) begin
       address = holding[random_range(0, 4)];
@@ -2603,6 +2698,7 @@
     bist_check_on = 1'b0;
     bist_noise = 1'b0;
     bist_en_history = 4'd0;
+    revision_reads = 0;
     bist_active.edge_cycle = -1;
     bist_active.value = 64'd0;
     bist_active.mask = 64'd0;
--- a/tb/sfbc_decoder_tb_ports.svh
+++ b/tb/sfbc_decoder_tb_ports.svh
@@ -83,6 +83,7 @@
     if (word == 0) return {1'b1, IdValue};
     if (word >= 1 && word <= 5) return {1'b1, port_registers[word]};
     if (word == 7) return {port_status_known, port_registers[7]};
+    if (word == 8) return {1'b1, RevisionValue};
     return {1'b1, 32'h0};
   endfunction
 
@@ -592,7 +593,7 @@
       end
   endtask
 
-  // unlisted addresses read 0 and ignore writes
+  // REVISION and the unlisted addresses ignore writes, and the unlisted read 0
   task automatic port_unlisted();
     for (int a = 8'h20; a < 256; a++) begin
       plan_write(8'(a), random32(), 4'hf, 0, 0);
@@ -601,8 +602,10 @@
     for (int a = 0; a < 32; a++) plan_read(8'(a), 0);
     port_run();
     foreach (port_reads[i])
-      if (port_reads[i].address >= 8'h20 && port_reads[i].value !== 32'h0)
-        fail($sformatf("unlisted address 0x%02h read 0x%08h", port_reads[i].address, port_reads[i].value));
+      if (port_reads[i].address >= 8'h20
+          && port_reads[i].value !== (port_reads[i].address < 8'h24 ? RevisionValue : 32'h0))
+        fail($sformatf("address 0x%02h read 0x%08h, expected 0x%08h", port_reads[i].address, port_reads[i].value,
+                       port_reads[i].address < 8'h24 ? RevisionValue : 32'h0));
   endtask
 
   // back to back with bready and rready high: one write and one read
