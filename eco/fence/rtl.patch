--- a/rtl/wmr_dispatcher.sv
+++ b/rtl/wmr_dispatcher.sv
@@ -10,6 +10,7 @@
   input  logic                            rst_n,
 
   input  logic [PAIRS-1:0]                mirror_enable,
+  input  logic [TILES-1:0]                fence,
 
   input  logic                            q_tvalid,
   input  logic [LANES-1:0]                q_lane_valid,
@@ -39,6 +40,8 @@
 
   logic [TILES-1:0][LANES-1:0]    addressed;                // lanes by their own tile field
   logic [LANES-1:0]               spare;                    // lanes for tiles 6 and 7
+  logic [PAIRS-1:0]               split;                    // enabled pair with one tile fenced
+  logic [PAIRS-1:0]               compared;                 // enabled pair choosing by free counts
   logic [PAIRS-1:0]               even_ahead;               // even tile of an enabled pair has more free
   logic [PAIRS-1:0]               odd_ahead;
   logic [TILES-1:0][LANES-1:0]    lane_route;
@@ -89,6 +92,17 @@
     end
   end
 
+  // FENCE OVERRIDE
+  // A split pair sends every lane to its unfenced tile. These terms come from
+  // register bits alone, so only the OR into each choice below is in the loop.
+
+  always_comb begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      split[pair] = mirror_enable[pair] & (fence[2*pair] ^ fence[2*pair+1]);
+      compared[pair] = mirror_enable[pair] & !split[pair];
+    end
+  end
+
   // PAIR CHOICE
   // In an enabled pair every lane goes to the tile with more free entries, and on
   // a tie each lane keeps its addressed tile. The counters alone are compared, so
@@ -96,8 +110,8 @@
 
   always_comb begin
     for (int pair = 0; pair < PAIRS; pair++) begin
-      even_ahead[pair] = mirror_enable[pair] & (free[2*pair] > free[2*pair+1]);
-      odd_ahead[pair] = mirror_enable[pair] & (free[2*pair] < free[2*pair+1]);
+      even_ahead[pair] = (compared[pair] & (free[2*pair] > free[2*pair+1])) | (split[pair] & fence[2*pair+1]);
+      odd_ahead[pair] = (compared[pair] & (free[2*pair] < free[2*pair+1])) | (split[pair] & fence[2*pair]);
       for (int lane = 0; lane < LANES; lane++) begin
         lane_route[2*pair][lane] = (addressed[2*pair][lane] & !odd_ahead[pair]) |
                                    (addressed[2*pair+1][lane] & even_ahead[pair]);
--- a/rtl/wmr_engine.sv
+++ b/rtl/wmr_engine.sv
@@ -133,6 +133,7 @@
   logic [TILES-1:0]                     queue_credit;
   logic [TILES-1:0]                     dispatch_credit;
   logic [TILES/2-1:0]                   mirror_enable;
+  logic [TILES-1:0]                     fence;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_query_lane
     assign q_lane_valid[lane] = q_tdata[64*lane + 63];
@@ -148,6 +149,7 @@
     .clk(clk),
     .rst_n(west_rst_n),
     .mirror_enable(mirror_enable),
+    .fence(fence),
     .q_tvalid(q_tvalid),
     .q_lane_valid(q_lane_valid),
     .q_lane_payload(q_lane_payload),
@@ -345,7 +347,7 @@
   logic                          top_access_valid;
   logic                          top_access_write;
   logic [7:0]                    top_access_address;
-  logic [TILES/2-1:0]            top_access_wdata;
+  logic [TILES-1:0]              top_access_wdata;
   logic                          top_answer_valid;
   logic [31:0]                   top_answer_rdata;
 
@@ -370,7 +372,7 @@
     .TARGETS(1),
     .ANSWER_NO_TARGET(1'b1),
     .WRITABLE(1'b1),
-    .WRITE_BITS(TILES / 2)
+    .WRITE_BITS(TILES)
   ) u_ring_node_top (
     .ring_clk(ring_clk),
     .ring_rst_n(ring_reset_n),
@@ -400,7 +402,8 @@
     .access_wdata(top_access_wdata),
     .answer_valid(top_answer_valid),
     .answer_rdata(top_answer_rdata),
-    .mirror_enable(mirror_enable)
+    .mirror_enable(mirror_enable),
+    .fence(fence)
   );
 
   for (genvar column = 0; column < COLUMNS; column++) begin : g_ring_column
--- a/rtl/wmr_top_registers.sv
+++ b/rtl/wmr_top_registers.sv
@@ -1,24 +1,28 @@
 // Engine registers reached from the ring node at target 0.
 module wmr_top_registers #(
-  parameter int PAIRS = 3
+  parameter int PAIRS = 3,
+  localparam int TILES = 2 * PAIRS
 ) (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             access_valid,
   input  logic             access_write,
   input  logic [7:0]       access_address,
-  input  logic [PAIRS-1:0] access_wdata,
+  input  logic [TILES-1:0] access_wdata,
   output logic             answer_valid,
   output logic [31:0]      answer_rdata,
-  output logic [PAIRS-1:0] mirror_enable
+  output logic [PAIRS-1:0] mirror_enable,
+  output logic [TILES-1:0] fence
 );
 
   localparam logic [7:0]  ADDRESS_ID = 8'h00;
   localparam logic [7:0]  ADDRESS_MIRROR = 8'h10;
+  localparam logic [7:0]  ADDRESS_FENCE = 8'h11;
   localparam logic [31:0] ENGINE_ID = 32'h574D_5201;
 
   logic id_selected;
   logic mirror_selected;
+  logic fence_selected;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -36,9 +40,10 @@
     end
   end
 
-  // The ring node holds the address until its next access, so MIRROR is decoded
-  // from it directly when the answer is taken.
+  // The ring node holds the address until its next access, so MIRROR and FENCE
+  // are decoded from it directly when the answer is taken.
   assign mirror_selected = access_address == ADDRESS_MIRROR;
+  assign fence_selected = access_address == ADDRESS_FENCE;
 
   always_comb begin
     answer_rdata = '0;
@@ -46,17 +51,27 @@
       answer_rdata = ENGINE_ID;
     end else if (mirror_selected) begin
       answer_rdata[PAIRS-1:0] = mirror_enable;
+    end else if (fence_selected) begin
+      answer_rdata[TILES-1:0] = fence;
     end
   end
 
-  // MIRROR
+  // MIRROR AND FENCE
   // Every other address ignores writes.
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mirror_enable <= '0;
     end else if (access_valid && access_write && access_address == ADDRESS_MIRROR) begin
-      mirror_enable <= access_wdata;
+      mirror_enable <= access_wdata[PAIRS-1:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fence <= '0;
+    end else if (access_valid && access_write && access_address == ADDRESS_FENCE) begin
+      fence <= access_wdata;
     end
   end
 
