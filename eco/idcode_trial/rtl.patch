--- a/rtl/common/acl_pkg.sv
+++ b/rtl/common/acl_pkg.sv
@@ -75,7 +75,7 @@
 
   // IDCODE fields. The version comes from tie cells that a metal-only
   // revision rewires, so it stays out of the constant below.
-  parameter logic [3:0]  IDCODE_VERSION  = 4'hA;
+  parameter logic [3:0]  IDCODE_VERSION  = 4'hB;
   parameter logic [15:0] IDCODE_PART     = 16'hAC15;
   parameter logic [10:0] IDCODE_MAKER    = 11'h000;
   parameter logic [27:0] IDCODE_FIXED    = {IDCODE_PART, IDCODE_MAKER, 1'b1};
--- a/tb/acl_tb_pkg.sv
+++ b/tb/acl_tb_pkg.sv
@@ -47,7 +47,7 @@
   // IDCODE fields
   // --------------------------------------------------------------------------
   // A metal-only revision raises the version, and changes this constant alone
-  localparam bit [3:0]  EXPECTED_VERSION      = 4'hA;
+  localparam bit [3:0]  EXPECTED_VERSION      = 4'hB;
   localparam bit [15:0] EXPECTED_PART         = 16'hAC15;
   localparam bit [10:0] EXPECTED_MANUFACTURER = 11'h000;
 
