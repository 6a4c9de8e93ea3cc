--- a/model/model_check.cpp
+++ b/model/model_check.cpp
@@ -445,6 +445,85 @@
          "example D core reset clears MIRROR");
 }
 
+// EXAMPLE E: TILE FENCE
+//
+// The rows of the fence routing table in the interface specification, and the cycles in which a
+// FENCE write and a core reset take effect. The broken model ignores FENCE here.
+DispatcherModel fenced_model(int free0, int free1, int mirror, int fence) {
+  DispatcherModel model(false, break_model);
+  for (int tile = 0; tile < 2; tile++) {
+    int take = wmr::kQueueDepth - (tile == 0 ? free0 : free1);
+    while (take > 0) {
+      int lanes = take < wmr::kLanes ? take : wmr::kLanes;
+      model.clock(beat(std::vector<int>(static_cast<size_t>(lanes), tile)));
+      take -= lanes;
+    }
+  }
+  DispatcherInputs write = mirror_write(fence);
+  write.register_address = wmr::kRegisterFence;
+  model.clock(write);
+  model.clock(mirror_write(mirror));
+  return model;
+}
+
+void expect_fence_row(int free0, int free1, int mirror, int fence, std::vector<int> lanes, std::vector<int> tiles,
+                      bool accept) {
+  DispatcherModel model = fenced_model(free0, free1, mirror, fence);
+  DispatcherCheck check = model.check(beat(lanes));
+  DispatcherCheck expected;
+  expected.accept = accept;
+  for (int lane = 0; lane < wmr::kLanes; lane++) {
+    expected.tile[lane] = tiles[static_cast<size_t>(lane)];
+  }
+  std::string name = "example E free " + std::to_string(free0) + " and " + std::to_string(free1) + ", MIRROR " +
+                     std::to_string(mirror) + ", FENCE " + std::to_string(fence) + ": " + row_text(check) +
+                     ", expected " + row_text(expected);
+  expect(model.free(0) == free0 && model.free(1) == free1 && model.fence() == fence && check.accept == accept &&
+             check.tile == expected.tile,
+         name);
+}
+
+void example_fence() {
+  expect_fence_row(2, 6, 1, 0, {0, 1, 0, 1}, {1, 1, 1, 1}, true);
+  expect_fence_row(8, 3, 1, 1, {0, 1, 0, -1}, {1, 1, 1, -1}, true);
+  expect_fence_row(8, 2, 1, 1, {0, 0, 1, -1}, {1, 1, 1, -1}, false);
+  expect_fence_row(0, 4, 1, 2, {1, 1, -1, -1}, {0, 0, -1, -1}, false);
+  expect_fence_row(4, 4, 1, 2, {0, 1, 1, 0}, {0, 0, 0, 0}, true);
+  expect_fence_row(3, 1, 1, 1, {6, 1, 7, -1}, {0, 1, 0, -1}, true);
+  expect_fence_row(3, 0, 1, 1, {6, 0, 7, -1}, {0, 1, 0, -1}, false);
+  expect_fence_row(5, 3, 1, 3, {1, 1, -1, -1}, {0, 0, -1, -1}, true);
+  expect_fence_row(5, 3, 0, 1, {0, 1, 0, 1}, {0, 1, 0, 1}, true);
+  expect_fence_row(2, 5, 1, 2, {1, 1, 6, -1}, {0, 0, 0, -1}, false);
+  expect_fence_row(1, 1, 1, 1, {0, 6, -1, -1}, {1, 0, -1, -1}, true);
+  expect_fence_row(2, 2, 1, 1, {0, 0, 1, 1}, {1, 1, 1, 1}, false);
+
+  // A write in cycle w routes from w+1, and the bits above 5 are dropped.
+  DispatcherModel model = fenced_model(9, 3, 1, 0);
+  DispatcherInputs write_and_beat = beat({0, 0, -1, -1});
+  write_and_beat.register_valid = true;
+  write_and_beat.register_write = true;
+  write_and_beat.register_address = wmr::kRegisterFence;
+  write_and_beat.register_wdata = 0xffffffc1u;
+  DispatcherCheck during = model.check(write_and_beat);
+  model.clock(write_and_beat);
+  DispatcherCheck after = model.check(beat({0, 0, -1, -1}));
+  expect(during.tile[0] == 0 && during.accept && model.free(0) == 7 && model.fence() == 1 && after.tile[0] == 1,
+         "example E FENCE write routes from the next cycle");
+
+  // A MIRROR write leaves FENCE, and a fence on a disabled pair acts once the pair is enabled.
+  model.clock(mirror_write(0));
+  DispatcherCheck disabled = model.check(beat({0, -1, -1, -1}));
+  model.clock(mirror_write(1));
+  DispatcherCheck enabled = model.check(beat({0, -1, -1, -1}));
+  expect(model.fence() == 1 && disabled.tile[0] == 0 && enabled.tile[0] == 1,
+         "example E FENCE kept across MIRROR writes");
+
+  // A core reset clears FENCE.
+  DispatcherInputs reset;
+  model.clock(reset);
+  expect(model.fence() == 0 && model.mirror() == 0, "example E core reset clears FENCE");
+}
+
 }  // namespace
 
 int main(int argc, char** argv) {
@@ -464,6 +543,7 @@
   example_result_credits();
   example_random_shard(seed);
   example_pair_choice();
+  example_fence();
 
   std::printf("%d passed, %d failed\n", passed, failed);
   return failed == 0 ? 0 : 1;
--- a/model/wmr_dispatcher_model.cpp
+++ b/model/wmr_dispatcher_model.cpp
@@ -2,13 +2,15 @@
 
 namespace wmr {
 
-DispatcherModel::DispatcherModel(bool tie_to_partner) : tie_to_partner_(tie_to_partner) {
+DispatcherModel::DispatcherModel(bool tie_to_partner, bool ignore_fence)
+    : tie_to_partner_(tie_to_partner), ignore_fence_(ignore_fence) {
   reset();
 }
 
 void DispatcherModel::reset() {
   free_.fill(kQueueDepth);
   mirror_ = 0;
+  fence_ = 0;
 }
 
 DispatcherCheck DispatcherModel::check(const DispatcherInputs& in) const {
@@ -22,14 +24,19 @@
     }
 
     // PAIR CHOICE
-    // The counters as they stand at the start of the cycle decide for the whole beat.
+    // The counters as they stand at the start of the cycle decide for the whole beat. A pair
+    // with exactly one tile fenced sends every lane to the other one instead.
     int addressed = static_cast<int>((query >> 59) & 7);
     int tile = addressed;
     if (addressed >= kDispatchTiles) {
       tile = 0;
     } else if ((mirror_ >> (addressed / 2)) & 1) {
       int partner = addressed ^ 1;
-      if (free_[partner] > free_[addressed]) {
+      bool addressed_fenced = (fence_ >> addressed) & 1;
+      bool partner_fenced = (fence_ >> partner) & 1;
+      if (!ignore_fence_ && addressed_fenced != partner_fenced) {
+        tile = addressed_fenced ? partner : addressed;
+      } else if (free_[partner] > free_[addressed]) {
         tile = partner;
       } else if (tie_to_partner_ && free_[partner] == free_[addressed]) {
         tile = partner;
@@ -68,6 +75,9 @@
   if (in.register_valid && in.register_write && in.register_address == kRegisterMirror) {
     mirror_ = static_cast<uint8_t>(in.register_wdata & ((1u << kPairs) - 1));
   }
+  if (in.register_valid && in.register_write && in.register_address == kRegisterFence) {
+    fence_ = static_cast<uint8_t>(in.register_wdata & ((1u << kDispatchTiles) - 1));
+  }
 }
 
 }  // namespace wmr
--- a/model/wmr_dispatcher_model.h
+++ b/model/wmr_dispatcher_model.h
@@ -12,6 +12,7 @@
 
 // TOP REGISTERS
 constexpr uint8_t kRegisterMirror = 0x10;
+constexpr uint8_t kRegisterFence = 0x11;
 
 struct DispatcherInputs {
   bool rst_n = false;
@@ -29,13 +30,13 @@
   std::array<int, kLanes> tile{};  // tile charged with each lane, -1 for an invalid lane
 };
 
-// The credit check, the free counters and MIRROR. The head beat comes from the caller, so
-// the input skid buffer is not modelled.
+// The credit check, the free counters, MIRROR and FENCE. The head beat comes from the caller,
+// so the input skid buffer is not modelled.
 class DispatcherModel {
  public:
-  // With ties sent to the partner tile the model breaks the pair rule on purpose, so that a
-  // comparison can be shown to fail.
-  explicit DispatcherModel(bool tie_to_partner = false);
+  // With ties sent to the partner tile, or with FENCE ignored, the model breaks a routing rule on
+  // purpose, so that a comparison can be shown to fail.
+  explicit DispatcherModel(bool tie_to_partner = false, bool ignore_fence = false);
 
   // Outcome of the check in the current cycle.
   DispatcherCheck check(const DispatcherInputs& in) const;
@@ -45,13 +46,16 @@
 
   int free(int tile) const { return free_[tile]; }
   uint8_t mirror() const { return mirror_; }
+  uint8_t fence() const { return fence_; }
 
  private:
   void reset();
 
   bool tie_to_partner_;
+  bool ignore_fence_;
   std::array<int, kDispatchTiles> free_{};
   uint8_t mirror_ = 0;
+  uint8_t fence_ = 0;
 };
 
 }  // namespace wmr
