--- a/rtl/wmr_dispatcher.sv
+++ b/rtl/wmr_dispatcher.sv
@@ -3,11 +3,14 @@
   parameter int TILES = 6,
   parameter int QUEUE_DEPTH = 16,
   localparam int LANES = 4,               // the threshold flags below are written for four
-  localparam int PAYLOAD = 43             // op, tile, tag, symbol, position
+  localparam int PAYLOAD = 43,            // op, tile, tag, symbol, position
+  localparam int PAIRS = TILES / 2
 ) (
   input  logic                            clk,
   input  logic                            rst_n,
 
+  input  logic [PAIRS-1:0]                mirror_enable,
+
   input  logic                            q_tvalid,
   input  logic [LANES-1:0]                q_lane_valid,
   input  logic [LANES-1:0][PAYLOAD-1:0]   q_lane_payload,
@@ -34,6 +37,10 @@
   logic                           accepted;
   logic [TILES-1:0][LANES-1:0]    route_held;
 
+  logic [TILES-1:0][LANES-1:0]    addressed;                // lanes by their own tile field
+  logic [LANES-1:0]               spare;                    // lanes for tiles 6 and 7
+  logic [PAIRS-1:0]               even_ahead;               // even tile of an enabled pair has more free
+  logic [PAIRS-1:0]               odd_ahead;
   logic [TILES-1:0][LANES-1:0]    lane_route;
   logic [TILES-1:0][LANES:0]      charge;                   // one-hot count of lanes charged
   logic [TILES-1:0]               fits;
@@ -71,20 +78,34 @@
 
   // LANE ROUTING
   // Tiles 6 and 7 have no queue of their own. Their lanes are charged to tile 0,
-  // which answers them with status TILE.
+  // which answers them with status TILE, and mirroring never moves them.
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int tile = 0; tile < TILES; tile++) begin
+        addressed[tile][lane] = head_lane_valid[lane] & (head_lane_tile[lane] == 3'(tile));
+      end
+      spare[lane] = head_lane_valid[lane] & (head_lane_tile[lane] >= 3'(TILES));
+    end
+  end
+
+  // PAIR CHOICE
+  // In an enabled pair every lane goes to the tile with more free entries, and on
+  // a tie each lane keeps its addressed tile. The counters alone are compared, so
+  // the choice is ready before the lane decode and adds one gate to the loop.
 
   always_comb begin
-    for (int tile = 0; tile < TILES; tile++) begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      even_ahead[pair] = mirror_enable[pair] & (free[2*pair] > free[2*pair+1]);
+      odd_ahead[pair] = mirror_enable[pair] & (free[2*pair] < free[2*pair+1]);
       for (int lane = 0; lane < LANES; lane++) begin
-        logic [2:0] field;
-        field = head_lane_tile[lane];
-        if (tile == 0) begin
-          lane_route[tile][lane] = head_lane_valid[lane] & ((field == 3'd0) | (field >= 3'(TILES)));
-        end else begin
-          lane_route[tile][lane] = head_lane_valid[lane] & (field == 3'(tile));
-        end
+        lane_route[2*pair][lane] = (addressed[2*pair][lane] & !odd_ahead[pair]) |
+                                   (addressed[2*pair+1][lane] & even_ahead[pair]);
+        lane_route[2*pair+1][lane] = (addressed[2*pair+1][lane] & !even_ahead[pair]) |
+                                     (addressed[2*pair][lane] & odd_ahead[pair]);
       end
     end
+    lane_route[0] = lane_route[0] | spare;
   end
 
   // CREDIT CHECK
--- a/rtl/wmr_engine.sv
+++ b/rtl/wmr_engine.sv
@@ -132,6 +132,7 @@
   logic [4*LANES-1:0]                   forwarded_route;
   logic [TILES-1:0]                     queue_credit;
   logic [TILES-1:0]                     dispatch_credit;
+  logic [TILES/2-1:0]                   mirror_enable;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_query_lane
     assign q_lane_valid[lane] = q_tdata[64*lane + 63];
@@ -146,6 +147,7 @@
   ) u_dispatcher (
     .clk(clk),
     .rst_n(west_rst_n),
+    .mirror_enable(mirror_enable),
     .q_tvalid(q_tvalid),
     .q_lane_valid(q_lane_valid),
     .q_lane_payload(q_lane_payload),
@@ -341,9 +343,9 @@
   logic                          return_valid;
   logic [47:0]                   return_packet;
   logic                          top_access_valid;
-  logic                          unused_top_write;
+  logic                          top_access_write;
   logic [7:0]                    top_access_address;
-  logic [31:0]                   unused_top_wdata;
+  logic [TILES/2-1:0]            top_access_wdata;
   logic                          top_answer_valid;
   logic [31:0]                   top_answer_rdata;
 
@@ -367,7 +369,8 @@
     .FIRST_TARGET(0),
     .TARGETS(1),
     .ANSWER_NO_TARGET(1'b1),
-    .WRITABLE(1'b0)
+    .WRITABLE(1'b1),
+    .WRITE_BITS(TILES / 2)
   ) u_ring_node_top (
     .ring_clk(ring_clk),
     .ring_rst_n(ring_reset_n),
@@ -379,20 +382,25 @@
     .clk(clk),
     .rst_n(west_rst_n),
     .access_valid(top_access_valid),
-    .access_write(unused_top_write),
+    .access_write(top_access_write),
     .access_address(top_access_address),
-    .access_wdata(unused_top_wdata),
+    .access_wdata(top_access_wdata),
     .answer_valid(top_answer_valid),
     .answer_rdata(top_answer_rdata)
   );
 
-  wmr_top_registers u_top_registers (
+  wmr_top_registers #(
+    .PAIRS(TILES / 2)
+  ) u_top_registers (
     .clk(clk),
     .rst_n(west_rst_n),
     .access_valid(top_access_valid),
+    .access_write(top_access_write),
     .access_address(top_access_address),
+    .access_wdata(top_access_wdata),
     .answer_valid(top_answer_valid),
-    .answer_rdata(top_answer_rdata)
+    .answer_rdata(top_answer_rdata),
+    .mirror_enable(mirror_enable)
   );
 
   for (genvar column = 0; column < COLUMNS; column++) begin : g_ring_column
--- a/rtl/wmr_ring_node.sv
+++ b/rtl/wmr_ring_node.sv
@@ -3,7 +3,8 @@
   parameter int FIRST_TARGET = 0,
   parameter int TARGETS = 1,
   parameter bit ANSWER_NO_TARGET = 1'b0,
-  parameter bit WRITABLE = 1'b1           // targets take writes
+  parameter bit WRITABLE = 1'b1,          // targets take writes
+  parameter int WRITE_BITS = 32           // low write data bits carried to the targets
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -20,7 +21,7 @@
   output logic [TARGETS-1:0]       access_valid,
   output logic                     access_write,
   output logic [7:0]               access_address,
-  output logic [31:0]              access_wdata,
+  output logic [WRITE_BITS-1:0]    access_wdata,
   input  logic [TARGETS-1:0]       answer_valid,
   input  logic [TARGETS-1:0][31:0] answer_rdata
 );
@@ -166,11 +167,11 @@
   // WRITE DATA
 
   if (WRITABLE) begin : g_write
-    logic [31:0] held_wdata;
+    logic [WRITE_BITS-1:0] held_wdata;
 
     always_ff @(posedge ring_clk) begin
       if (!holding && addressed) begin
-        held_wdata <= in_packet[31:0];
+        held_wdata <= in_packet[WRITE_BITS-1:0];
       end
     end
 
--- a/rtl/wmr_top_registers.sv
+++ b/rtl/wmr_top_registers.sv
@@ -1,17 +1,24 @@
 // Engine registers reached from the ring node at target 0.
-module wmr_top_registers (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        access_valid,
-  input  logic [7:0]  access_address,
-  output logic        answer_valid,
-  output logic [31:0] answer_rdata
+module wmr_top_registers #(
+  parameter int PAIRS = 3
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             access_valid,
+  input  logic             access_write,
+  input  logic [7:0]       access_address,
+  input  logic [PAIRS-1:0] access_wdata,
+  output logic             answer_valid,
+  output logic [31:0]      answer_rdata,
+  output logic [PAIRS-1:0] mirror_enable
 );
 
   localparam logic [7:0]  ADDRESS_ID = 8'h00;
+  localparam logic [7:0]  ADDRESS_MIRROR = 8'h10;
   localparam logic [31:0] ENGINE_ID = 32'h574D_5201;
 
   logic id_selected;
+  logic mirror_selected;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -21,14 +28,36 @@
     end
   end
 
-  // MIRROR (0x10) is reserved for shard mirroring and reads zero in this revision, as
-  // do all other addresses. Every write is ignored.
+  // READ
+
   always_ff @(posedge clk) begin
     if (access_valid) begin
       id_selected <= access_address == ADDRESS_ID;
     end
   end
 
-  assign answer_rdata = id_selected ? ENGINE_ID : 32'h0;
+  // The ring node holds the address until its next access, so MIRROR is decoded
+  // from it directly when the answer is taken.
+  assign mirror_selected = access_address == ADDRESS_MIRROR;
+
+  always_comb begin
+    answer_rdata = '0;
+    if (id_selected) begin
+      answer_rdata = ENGINE_ID;
+    end else if (mirror_selected) begin
+      answer_rdata[PAIRS-1:0] = mirror_enable;
+    end
+  end
+
+  // MIRROR
+  // Every other address ignores writes.
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mirror_enable <= '0;
+    end else if (access_valid && access_write && access_address == ADDRESS_MIRROR) begin
+      mirror_enable <= access_wdata;
+    end
+  end
 
 endmodule
