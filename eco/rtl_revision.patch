--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -39,6 +39,8 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h5346_4243;
   localparam logic [5:0]  COEFF_RESET = 6'd16;
+  // Release of the layout, set by its metal-only stepping: bits 15:8 major, bits 7:0 minor
+  localparam logic [31:0] REVISION = 32'h0000_0104;
 
   // word addresses
   localparam logic [5:0] ADDRESS_ID = 6'h00;
@@ -49,6 +51,7 @@
   localparam logic [5:0] ADDRESS_ALLOC = 6'h05;
   localparam logic [5:0] ADDRESS_COMMIT = 6'h06;
   localparam logic [5:0] ADDRESS_STATUS = 6'h07;
+  localparam logic [5:0] ADDRESS_REVISION = 6'h08;
 
   logic        address_accepted;
   logic        data_accepted;
@@ -294,6 +297,7 @@
       ADDRESS_MOD_HI: read_value = {14'b0, modulation_high};
       ADDRESS_ALLOC: read_value = {7'b0, allocation_holding};
       ADDRESS_STATUS: read_value = {30'b0, status_synced, status_break};
+      ADDRESS_REVISION: read_value = REVISION;
       default: read_value = '0;
     endcase
   end
