diff --git a/rtl/mxu_cmd.sv b/rtl/mxu_cmd.sv
index 2e0cf1e..4de0136 100644
--- a/rtl/mxu_cmd.sv
+++ b/rtl/mxu_cmd.sv
@@ -284,17 +284,32 @@ module mxu_cmd (
 
   // ERROR AND COMMANDS
   logic        reserved_q;
+  logic        empty_drain_q;
+  logic        computed_q;      // a COMPUTE was taken since reset or the last DRAIN
   logic [31:0] commands_q;
   logic        error_clear;
-
-  assign error_clear = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[0];
-
+  logic        empty_clear;
+  logic        compute_start;
+  logic        drain_start;
+
+  assign error_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[0];
+  assign empty_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[1];
+  assign compute_start = compute_leaves && !compute_next_drain;
+  assign drain_start   = compute_leaves && compute_next_drain;
+
+  // The engine takes a command only after the one before it has decided
+  // its last slot, and every COMPUTE issues at least one group, so a DRAIN
+  // that finds computed_q clear drains accumulators that no group updated.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      reserved_q <= 1'b0;
-      commands_q <= '0;
+      reserved_q    <= 1'b0;
+      empty_drain_q <= 1'b0;
+      computed_q    <= 1'b0;
+      commands_q    <= '0;
     end else begin
-      reserved_q <= dropped || (reserved_q && !error_clear);
+      reserved_q    <= dropped || (reserved_q && !error_clear);
+      empty_drain_q <= (drain_start && !computed_q) || (empty_drain_q && !empty_clear);
+      computed_q    <= compute_start || (computed_q && !drain_start);
       if (accept) begin
         commands_q <= commands_q + 1'b1;
       end
@@ -309,7 +324,7 @@ module mxu_cmd (
   always_comb begin
     case (creg_addr)
       ADDR_STATUS:   creg_rdata = status;
-      ADDR_ERROR:    creg_rdata = {31'd0, reserved_q};
+      ADDR_ERROR:    creg_rdata = {30'd0, empty_drain_q, reserved_q};
       ADDR_GROUPS:   creg_rdata = groups;
       ADDR_COMMANDS: creg_rdata = commands_q;
       default:       creg_rdata = '0;
diff --git a/rtl/mxu_release_pkg.sv b/rtl/mxu_release_pkg.sv
index 2d7e009..afd1c6c 100644
--- a/rtl/mxu_release_pkg.sv
+++ b/rtl/mxu_release_pkg.sv
@@ -4,6 +4,6 @@ package mxu_release_pkg;
   // Metal revision read in ID[15:8]. A metal-only fix rewires the tie cells
   // of u_regs.g_revision and must raise this value with them, so that the
   // RTL and the layout read the same ID.
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
 endpackage
