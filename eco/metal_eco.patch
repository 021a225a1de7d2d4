--- a/model/c2c_reference.sv
+++ b/model/c2c_reference.sv
@@ -65,7 +65,7 @@
   localparam logic [15:0] CSR_MBOX_IN_HI = 16'h054;
   localparam logic [15:0] CSR_MBOX_IN_STATUS = 16'h058;
 
-  localparam logic [31:0] ID_VALUE = 32'h0C2C0001;
+  localparam logic [31:0] ID_VALUE = 32'h0C2C0003;
 
   // training flits
   function automatic flit_t train_flit(bit marker, bit locked);
--- a/rtl/c2c_csr.sv
+++ b/rtl/c2c_csr.sv
@@ -39,7 +39,7 @@
 );
 
   localparam logic [27:0] ID_BASE = 28'h0C2C000;
-  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [3:0] REVISION = 4'h3;
 
   typedef enum int {
     REG_ID,
@@ -185,7 +185,7 @@
     if (select[REG_CONTROL])
       read_value = read_value | {30'd0, irq_enable, 1'b0};
     if (select[REG_STATUS])
-      read_value = read_value | {28'd0, link_epoch, table_ready, link_active};
+      read_value = read_value | {27'd0, flush_request, link_epoch, table_ready, link_active};
     if (select[REG_PROTOCOL_ERRORS])
       read_value = read_value | {16'd0, protocol_errors};
     if (select[REG_DROPPED_WRITES])
--- a/tb/sabie_c2c_tb.sv
+++ b/tb/sabie_c2c_tb.sv
@@ -1207,7 +1207,7 @@
 
     csr_expect(CSR_ID, '1, ID_VALUE, "ID");
     csr_expect(CSR_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
-    csr_expect(CSR_STATUS, 32'h3, 32'h3, "STATUS with the link up");
+    csr_expect(CSR_STATUS, 32'h13, 32'h3, "STATUS with the link up and no flush");
     csr_expect(CSR_PROTOCOL_ERRORS, '1, 32'h0, "PROTOCOL_ERRORS after reset");
     csr_expect(CSR_DROPPED_WRITES, '1, 32'h0, "DROPPED_WRITES after reset");
     csr_expect(CSR_DROPPED_RESPONSES, '1, 32'h0, "DROPPED_RESPONSES after reset");
