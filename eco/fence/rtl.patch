--- a/rtl/wmr_dispatcher.sv
+++ b/rtl/wmr_dispatcher.sv
@@ -10,6 +10,9 @@
   input  logic                            rst_n,
 
   input  logic [PAIRS-1:0]                mirror_enable,
+  input  logic [PAIRS-1:0]                fence_same,
+  input  logic [PAIRS-1:0]                fence_to_even,
+  input  logic [PAIRS-1:0]                fence_to_odd,
 
   input  logic                            q_tvalid,
   input  logic [LANES-1:0]                q_lane_valid,
@@ -39,6 +42,7 @@
 
   logic [TILES-1:0][LANES-1:0]    addressed;                // lanes by their own tile field
   logic [LANES-1:0]               spare;                    // lanes for tiles 6 and 7
+  logic [PAIRS-1:0]               compared;                 // enabled pair choosing by free counts
   logic [PAIRS-1:0]               even_ahead;               // even tile of an enabled pair has more free
   logic [PAIRS-1:0]               odd_ahead;
   logic [TILES-1:0][LANES-1:0]    lane_route;
@@ -89,6 +93,16 @@
     end
   end
 
+  // FENCE OVERRIDE
+  // A pair with one tile fenced sends every lane to its unfenced tile. The terms
+  // come from register bits alone, so only the OR into each choice is in the loop.
+
+  always_comb begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      compared[pair] = mirror_enable[pair] & fence_same[pair];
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
+      even_ahead[pair] = (compared[pair] & (free[2*pair] > free[2*pair+1])) | (mirror_enable[pair] & fence_to_even[pair]);
+      odd_ahead[pair] = (compared[pair] & (free[2*pair] < free[2*pair+1])) | (mirror_enable[pair] & fence_to_odd[pair]);
       for (int lane = 0; lane < LANES; lane++) begin
         lane_route[2*pair][lane] = (addressed[2*pair][lane] & !odd_ahead[pair]) |
                                    (addressed[2*pair+1][lane] & even_ahead[pair]);
--- a/rtl/wmr_engine.sv
+++ b/rtl/wmr_engine.sv
@@ -133,6 +133,9 @@
   logic [TILES-1:0]                     queue_credit;
   logic [TILES-1:0]                     dispatch_credit;
   logic [TILES/2-1:0]                   mirror_enable;
+  logic [TILES/2-1:0]                   fence_same;
+  logic [TILES/2-1:0]                   fence_to_even;
+  logic [TILES/2-1:0]                   fence_to_odd;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_query_lane
     assign q_lane_valid[lane] = q_tdata[64*lane + 63];
@@ -148,6 +151,9 @@
     .clk(clk),
     .rst_n(west_rst_n),
     .mirror_enable(mirror_enable),
+    .fence_same(fence_same),
+    .fence_to_even(fence_to_even),
+    .fence_to_odd(fence_to_odd),
     .q_tvalid(q_tvalid),
     .q_lane_valid(q_lane_valid),
     .q_lane_payload(q_lane_payload),
@@ -345,7 +351,8 @@
   logic                          top_access_valid;
   logic                          top_access_write;
   logic [7:0]                    top_access_address;
-  logic [TILES/2-1:0]            top_access_wdata;
+  logic                          top_access_match;
+  logic [TILES-1:0]              top_access_wdata;
   logic                          top_answer_valid;
   logic [31:0]                   top_answer_rdata;
 
@@ -370,7 +377,9 @@
     .TARGETS(1),
     .ANSWER_NO_TARGET(1'b1),
     .WRITABLE(1'b1),
-    .WRITE_BITS(TILES / 2)
+    .WRITE_BITS(TILES),
+    .MATCH(1'b1),
+    .MATCH_ADDRESS(8'h11)
   ) u_ring_node_top (
     .ring_clk(ring_clk),
     .ring_rst_n(ring_reset_n),
@@ -384,6 +393,7 @@
     .access_valid(top_access_valid),
     .access_write(top_access_write),
     .access_address(top_access_address),
+    .access_match(top_access_match),
     .access_wdata(top_access_wdata),
     .answer_valid(top_answer_valid),
     .answer_rdata(top_answer_rdata)
@@ -397,10 +407,15 @@
     .access_valid(top_access_valid),
     .access_write(top_access_write),
     .access_address(top_access_address),
+    .access_match(top_access_match),
     .access_wdata(top_access_wdata),
     .answer_valid(top_answer_valid),
     .answer_rdata(top_answer_rdata),
-    .mirror_enable(mirror_enable)
+    .mirror_enable(mirror_enable),
+    .fence(),
+    .fence_same(fence_same),
+    .fence_to_even(fence_to_even),
+    .fence_to_odd(fence_to_odd)
   );
 
   for (genvar column = 0; column < COLUMNS; column++) begin : g_ring_column
@@ -422,6 +437,7 @@
       .access_valid(rg_valid[2*column +: 2]),
       .access_write(rg_write[column]),
       .access_address(rg_addr[column]),
+      .access_match(),
       .access_wdata(rg_wdata[column]),
       .answer_valid(rg_ack[2*column +: 2]),
       .answer_rdata(rg_rdata[2*column +: 2])
--- a/rtl/wmr_ring_node.sv
+++ b/rtl/wmr_ring_node.sv
@@ -4,7 +4,9 @@
   parameter int TARGETS = 1,
   parameter bit ANSWER_NO_TARGET = 1'b0,
   parameter bit WRITABLE = 1'b1,          // targets take writes
-  parameter int WRITE_BITS = 32           // low write data bits carried to the targets
+  parameter int WRITE_BITS = 32,          // low write data bits carried to the targets
+  parameter bit MATCH = 1'b0,             // one address matched as it is taken
+  parameter logic [7:0] MATCH_ADDRESS = 8'h00
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -21,6 +23,7 @@
   output logic [TARGETS-1:0]       access_valid,
   output logic                     access_write,
   output logic [7:0]               access_address,
+  output logic                     access_match,
   output logic [WRITE_BITS-1:0]    access_wdata,
   input  logic [TARGETS-1:0]       answer_valid,
   input  logic [TARGETS-1:0][31:0] answer_rdata
@@ -164,6 +167,18 @@
     end
   end
 
+  // ADDRESS MATCH
+
+  if (MATCH) begin : g_match
+    always_ff @(posedge clk) begin
+      if (start) begin
+        access_match <= held_address == MATCH_ADDRESS;
+      end
+    end
+  end else begin : g_no_match
+    assign access_match = 1'b0;
+  end
+
   // WRITE DATA
 
   if (WRITABLE) begin : g_write
--- a/rtl/wmr_top_registers.sv
+++ b/rtl/wmr_top_registers.sv
@@ -1,16 +1,22 @@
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
+  input  logic             access_match,    // access_address is FENCE's
+  input  logic [TILES-1:0] access_wdata,
   output logic             answer_valid,
   output logic [31:0]      answer_rdata,
-  output logic [PAIRS-1:0] mirror_enable
+  output logic [PAIRS-1:0] mirror_enable,
+  output logic [TILES-1:0] fence,
+  output logic [PAIRS-1:0] fence_same,      // both or neither tile of the pair fenced
+  output logic [PAIRS-1:0] fence_to_even,   // only the odd tile fenced
+  output logic [PAIRS-1:0] fence_to_odd     // only the even tile fenced
 );
 
   localparam logic [7:0]  ADDRESS_ID = 8'h00;
@@ -19,6 +25,7 @@
 
   logic id_selected;
   logic mirror_selected;
+  logic fence_selected;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -37,26 +44,51 @@
   end
 
   // The ring node holds the address until its next access, so MIRROR is decoded
-  // from it directly when the answer is taken.
+  // from it directly when the answer is taken. FENCE's match comes registered
+  // from the ring node, and its field is ORed into the answer.
   assign mirror_selected = access_address == ADDRESS_MIRROR;
+  assign fence_selected = access_match;
 
   always_comb begin
     answer_rdata = '0;
     if (id_selected) begin
       answer_rdata = ENGINE_ID;
-    end else if (mirror_selected) begin
-      answer_rdata[PAIRS-1:0] = mirror_enable;
+    end else begin
+      if (mirror_selected) begin
+        answer_rdata[PAIRS-1:0] = mirror_enable;
+      end
+      if (fence_selected) begin
+        answer_rdata[TILES-1:0] = answer_rdata[TILES-1:0] | fence;
+      end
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
+  // Each pair's terms are held beside FENCE, so that the dispatcher's choices
+  // take them straight from flops.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fence <= '0;
+      fence_same <= '1;
+      fence_to_even <= '0;
+      fence_to_odd <= '0;
+    end else if (access_valid && access_write && fence_selected) begin
+      fence <= access_wdata;
+      for (int pair = 0; pair < PAIRS; pair++) begin
+        fence_same[pair] <= access_wdata[2*pair] == access_wdata[2*pair+1];
+        fence_to_even[pair] <= access_wdata[2*pair+1] & !access_wdata[2*pair];
+        fence_to_odd[pair] <= access_wdata[2*pair] & !access_wdata[2*pair+1];
+      end
     end
   end
 
