--- a/rtl/lin_coef_store.sv
+++ b/rtl/lin_coef_store.sv
@@ -49,6 +49,7 @@
   logic                                  grant;
   logic                                  reply;
   logic                                  ring_hit;
+  logic                                  sram_enable;
 
   logic [TABLE_ADDRESS_WIDTH-1:0]        held_address;
   logic [TABLE_ADDRESS_WIDTH-1:0]        sram_address;
@@ -156,13 +157,23 @@
   // SRAM address, latched by the macro at edge 2
   assign sram_address = grant ? table_address : (address_advance ? tune[15:8] : held_address);
 
+  // SRAM enable, high in every cycle outside reset, because a cycle without
+  // enable leaves the read data unknown. It comes from a register so that it
+  // changes only at an edge of clk: the synchronized reset falls whenever
+  // rst_n does, and the macros have a setup and a hold time on their enable.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      sram_enable <= 1'b0;
+    end else begin
+      sram_enable <= 1'b1;
+    end
+  end
+
   // Table SRAMs
-  // Enable every cycle outside reset, because a cycle without enable leaves
-  // the read data unknown.
   for (genvar s = 0; s < SRAMS; s++) begin : gen_sram
     lin_sram u_sram (
       .clk          (clk),
-      .enable       (reset_n),
+      .enable       (sram_enable),
       .write_enable (grant && table_write && table_select == 2'(s)),
       .address      (sram_address),
       .write_data   (table_write_data),
