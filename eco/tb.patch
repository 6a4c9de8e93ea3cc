--- a/tb/wmr_tb.sv
+++ b/tb/wmr_tb.sv
@@ -1832,12 +1832,18 @@
     bit [31:0] answered [TILES];
 
     // Top node
+    // MIRROR is cleared again before any query, because the odd tiles get another shard below.
     expect_register(0, ADDRESS_ID, ENGINE_ID);
     expect_register(0, ADDRESS_MIRROR, 32'd0);
     expect_write(0, ADDRESS_MIRROR, 32'h0000_0007, RING_OK);
-    expect_register(0, ADDRESS_MIRROR, 32'd0);
+    expect_register(0, ADDRESS_MIRROR, 32'h0000_0007);
+    expect_write(0, ADDRESS_MIRROR, 32'hA5A5_A5A2, RING_OK);
+    expect_register(0, ADDRESS_MIRROR, 32'h0000_0002);
     expect_write(0, ADDRESS_ID, 32'h1234_5678, RING_OK);
     expect_register(0, ADDRESS_ID, ENGINE_ID);
+    expect_register(0, ADDRESS_MIRROR, 32'h0000_0002);
+    expect_write(0, ADDRESS_MIRROR, 32'hFFFF_FFF8, RING_OK);
+    expect_register(0, ADDRESS_MIRROR, 32'd0);
     expect_register(0, 8'h04, 32'd0);
     expect_register(0, 8'hFF, 32'd0);
 
@@ -1872,8 +1878,7 @@
     for (int tile = 1; tile <= TILES; tile++)
       expect_register(tile, ADDRESS_STATUS, 32'h5);
 
-    // Traffic to the even tiles alone, with the pairing bits written, then to the odd tiles
-    expect_write(0, ADDRESS_MIRROR, 32'h0000_0007, RING_OK);
+    // Traffic to the even tiles alone, then to the odd tiles, with every pair disabled
     query_tiles = 8'hD5;
     query_profile = PROFILE_ERRORS;
     wait_cycles(500);
