--- a/model/model_check.cpp
+++ b/model/model_check.cpp
@@ -7,6 +7,7 @@
 #include <tuple>
 #include <vector>
 
+#include "wmr_dispatcher_model.h"
 #include "wmr_shard.h"
 #include "wmr_tile_model.h"
 
@@ -329,6 +330,121 @@
               busy_cycles > 0 ? static_cast<double>(grants) / static_cast<double>(busy_cycles) : 0.0);
 }
 
+// EXAMPLE D: PAIR CHOICE AND MIRROR
+//
+// The rows of the pair-choice table in the interface specification, and the cycles in which a
+// MIRROR write, a returned credit and a core reset take effect. Full beats for one tile with
+// MIRROR clear bring the counters to each row's start.
+using wmr::DispatcherCheck;
+using wmr::DispatcherInputs;
+using wmr::DispatcherModel;
+
+DispatcherInputs beat(std::vector<int> tiles) {
+  DispatcherInputs in;
+  in.rst_n = true;
+  in.head_valid = true;
+  for (size_t lane = 0; lane < tiles.size(); lane++) {
+    if (tiles[lane] >= 0) {
+      in.head_lane[lane] = query(false, tiles[lane], static_cast<int>(lane), 0, 0);
+    }
+  }
+  return in;
+}
+
+DispatcherInputs mirror_write(int bits) {
+  DispatcherInputs in;
+  in.rst_n = true;
+  in.register_valid = true;
+  in.register_write = true;
+  in.register_address = wmr::kRegisterMirror;
+  in.register_wdata = static_cast<uint32_t>(bits);
+  return in;
+}
+
+DispatcherModel model_with(int free0, int free1, int mirror) {
+  DispatcherModel model(break_model);
+  DispatcherInputs idle;
+  idle.rst_n = true;
+  for (int tile = 0; tile < 2; tile++) {
+    int take = wmr::kQueueDepth - (tile == 0 ? free0 : free1);
+    while (take > 0) {
+      int lanes = take < wmr::kLanes ? take : wmr::kLanes;
+      model.clock(beat(std::vector<int>(static_cast<size_t>(lanes), tile)));
+      take -= lanes;
+    }
+  }
+  model.clock(mirror_write(mirror));
+  return model;
+}
+
+std::string row_text(const DispatcherCheck& check) {
+  std::string text = check.accept ? "accepted," : "held,";
+  for (int tile : check.tile) {
+    text += " " + (tile < 0 ? std::string("-") : std::to_string(tile));
+  }
+  return text;
+}
+
+void expect_row(int free0, int free1, int mirror, std::vector<int> lanes, std::vector<int> tiles, bool accept) {
+  DispatcherModel model = model_with(free0, free1, mirror);
+  DispatcherCheck check = model.check(beat(lanes));
+  DispatcherCheck expected;
+  expected.accept = accept;
+  for (int lane = 0; lane < wmr::kLanes; lane++) {
+    expected.tile[lane] = tiles[static_cast<size_t>(lane)];
+  }
+  std::string name = "example D free " + std::to_string(free0) + " and " + std::to_string(free1) + ", MIRROR " +
+                     std::to_string(mirror) + ": " + row_text(check) + ", expected " + row_text(expected);
+  expect(model.free(0) == free0 && model.free(1) == free1 && check.accept == accept && check.tile == expected.tile,
+         name);
+}
+
+void example_pair_choice() {
+  expect_row(5, 3, 1, {1, 1, 1, 1}, {0, 0, 0, 0}, true);
+  expect_row(2, 2, 1, {0, 1, 0, 1}, {0, 1, 0, 1}, true);
+  expect_row(0, 4, 1, {0, 0, -1, -1}, {1, 1, -1, -1}, true);
+  expect_row(3, 0, 1, {6, 1, 1, 1}, {0, 0, 0, 0}, false);
+  expect_row(2, 1, 1, {0, 0, 1, -1}, {0, 0, 0, -1}, false);
+  expect_row(1, 1, 1, {1, 0, 1, 0}, {1, 0, 1, 0}, false);
+  expect_row(5, 3, 6, {1, 1, 7, 0}, {1, 1, 0, 0}, true);
+  expect_row(5, 3, 0, {1, 1, 1, 1}, {1, 1, 1, 1}, false);
+
+  // A write in cycle w routes from w+1, and the beat is charged to the new choice.
+  DispatcherModel model = model_with(5, 3, 0);
+  DispatcherInputs write_and_beat = beat({1, 1, -1, -1});
+  write_and_beat.register_valid = true;
+  write_and_beat.register_write = true;
+  write_and_beat.register_address = wmr::kRegisterMirror;
+  write_and_beat.register_wdata = 0xffffffff;
+  DispatcherCheck during = model.check(write_and_beat);
+  model.clock(write_and_beat);
+  DispatcherCheck after = model.check(beat({1, 1, -1, -1}));
+  expect(during.tile[0] == 1 && during.accept && model.free(1) == 1 && model.mirror() == 7 && after.tile[0] == 0,
+         "example D MIRROR write routes from the next cycle");
+
+  // Other addresses ignore writes.
+  DispatcherInputs other = mirror_write(7);
+  other.register_address = 0x00;
+  model.clock(other);
+  expect(model.mirror() == 7, "example D write to ID leaves MIRROR");
+
+  // A credit returned in cycle k counts from k+1.
+  model = model_with(2, 1, 1);
+  DispatcherInputs credit = beat({0, 0, 1, -1});
+  credit.credit_return = 0x02;
+  DispatcherCheck before_credit = model.check(credit);
+  model.clock(credit);
+  DispatcherCheck after_credit = model.check(beat({0, 0, 1, -1}));
+  expect(!before_credit.accept && before_credit.tile[2] == 0 && after_credit.accept && after_credit.tile[2] == 1,
+         "example D credit counts from the next cycle");
+
+  // A core reset clears MIRROR and the counters.
+  DispatcherInputs reset;
+  model.clock(reset);
+  expect(model.mirror() == 0 && model.free(0) == wmr::kQueueDepth && model.free(1) == wmr::kQueueDepth,
+         "example D core reset clears MIRROR");
+}
+
 }  // namespace
 
 int main(int argc, char** argv) {
@@ -347,6 +463,7 @@
   example_admission_and_contention();
   example_result_credits();
   example_random_shard(seed);
+  example_pair_choice();
 
   std::printf("%d passed, %d failed\n", passed, failed);
   return failed == 0 ? 0 : 1;
--- /dev/null
+++ b/model/wmr_dispatcher_model.cpp
@@ -0,0 +1,73 @@
+#include "wmr_dispatcher_model.h"
+
+namespace wmr {
+
+DispatcherModel::DispatcherModel(bool tie_to_partner) : tie_to_partner_(tie_to_partner) {
+  reset();
+}
+
+void DispatcherModel::reset() {
+  free_.fill(kQueueDepth);
+  mirror_ = 0;
+}
+
+DispatcherCheck DispatcherModel::check(const DispatcherInputs& in) const {
+  DispatcherCheck result;
+  std::array<int, kDispatchTiles> charged{};
+  for (int lane = 0; lane < kLanes; lane++) {
+    uint64_t query = in.head_lane[lane];
+    result.tile[lane] = -1;
+    if (((query >> 63) & 1) == 0) {
+      continue;
+    }
+
+    // PAIR CHOICE
+    // The counters as they stand at the start of the cycle decide for the whole beat.
+    int addressed = static_cast<int>((query >> 59) & 7);
+    int tile = addressed;
+    if (addressed >= kDispatchTiles) {
+      tile = 0;
+    } else if ((mirror_ >> (addressed / 2)) & 1) {
+      int partner = addressed ^ 1;
+      if (free_[partner] > free_[addressed]) {
+        tile = partner;
+      } else if (tie_to_partner_ && free_[partner] == free_[addressed]) {
+        tile = partner;
+      }
+    }
+    result.tile[lane] = tile;
+    charged[tile]++;
+  }
+
+  // CREDIT CHECK
+  result.accept = in.head_valid;
+  for (int tile = 0; tile < kDispatchTiles; tile++) {
+    if (charged[tile] > free_[tile]) {
+      result.accept = false;
+    }
+  }
+  return result;
+}
+
+void DispatcherModel::clock(const DispatcherInputs& in) {
+  if (!in.rst_n) {
+    reset();
+    return;
+  }
+  DispatcherCheck outcome = check(in);
+  for (int tile = 0; tile < kDispatchTiles; tile++) {
+    free_[tile] += (in.credit_return >> tile) & 1;
+  }
+  if (outcome.accept) {
+    for (int tile : outcome.tile) {
+      if (tile >= 0) {
+        free_[tile]--;
+      }
+    }
+  }
+  if (in.register_valid && in.register_write && in.register_address == kRegisterMirror) {
+    mirror_ = static_cast<uint8_t>(in.register_wdata & ((1u << kPairs) - 1));
+  }
+}
+
+}  // namespace wmr
--- /dev/null
+++ b/model/wmr_dispatcher_model.h
@@ -0,0 +1,57 @@
+#pragma once
+
+#include <array>
+#include <cstdint>
+
+namespace wmr {
+
+constexpr int kDispatchTiles = 6;
+constexpr int kPairs = 3;
+constexpr int kLanes = 4;
+constexpr int kQueueDepth = 16;
+
+// TOP REGISTERS
+constexpr uint8_t kRegisterMirror = 0x10;
+
+struct DispatcherInputs {
+  bool rst_n = false;
+  bool head_valid = false;
+  std::array<uint64_t, kLanes> head_lane{};  // query lanes as on q_tdata
+  uint8_t credit_return = 0;                 // bit t for tile t
+  bool register_valid = false;               // core side of a top register access
+  bool register_write = false;
+  uint8_t register_address = 0;
+  uint32_t register_wdata = 0;
+};
+
+struct DispatcherCheck {
+  bool accept = false;
+  std::array<int, kLanes> tile{};  // tile charged with each lane, -1 for an invalid lane
+};
+
+// The credit check, the free counters and MIRROR. The head beat comes from the caller, so
+// the input skid buffer is not modelled.
+class DispatcherModel {
+ public:
+  // With ties sent to the partner tile the model breaks the pair rule on purpose, so that a
+  // comparison can be shown to fail.
+  explicit DispatcherModel(bool tie_to_partner = false);
+
+  // Outcome of the check in the current cycle.
+  DispatcherCheck check(const DispatcherInputs& in) const;
+
+  // Clock edge at the end of the current cycle.
+  void clock(const DispatcherInputs& in);
+
+  int free(int tile) const { return free_[tile]; }
+  uint8_t mirror() const { return mirror_; }
+
+ private:
+  void reset();
+
+  bool tie_to_partner_;
+  std::array<int, kDispatchTiles> free_{};
+  uint8_t mirror_ = 0;
+};
+
+}  // namespace wmr
