--- a/tests/grant_trace/grant_trace.cpp
+++ b/tests/grant_trace/grant_trace.cpp
@@ -12,6 +12,7 @@
 #include "verilated.h"
 #include "verilated_vpi.h"
 #include "vpi_user.h"
+#include "wmr_dispatcher_model.h"
 #include "wmr_shard.h"
 #include "wmr_tile_model.h"
 
@@ -23,10 +24,13 @@
 constexpr uint64_t kRingPhase = 1337;       // ps
 constexpr int kResetCycles = 120;           // above 16 core and 8 ring cycles
 constexpr int kPhaseLimit = 40000;          // cycles, for a load that stops moving
+constexpr int kRingStart = 200;             // cycles after a reset before the first ring request
 
 struct Options {
   uint32_t seed = 1;
   bool break_model = false;
+  bool break_dispatcher = false;
+  int mirror = 0;
   int traffic_cycles = 3000;
   int report_limit = 20;
 };
@@ -131,6 +135,41 @@
   }
 };
 
+struct DispatcherSignals {
+  Signal rst_n, head_valid, head_lane_valid, head_lane_tile, credit_return, accept, lane_route;
+  Signal access_valid, access_write, access_address, access_wdata;
+
+  DispatcherSignals() {
+    std::string scope = "TOP.wmr_engine.u_dispatcher.";
+    rst_n = Signal(scope + "rst_n");
+    head_valid = Signal(scope + "head_valid");
+    head_lane_valid = Signal(scope + "head_lane_valid");
+    head_lane_tile = Signal(scope + "head_lane_tile");
+    credit_return = Signal(scope + "credit_return");
+    accept = Signal(scope + "accept");
+    lane_route = Signal(scope + "lane_route");
+    std::string registers = "TOP.wmr_engine.u_top_registers.";
+    access_valid = Signal(registers + "access_valid");
+    access_write = Signal(registers + "access_write");
+    access_address = Signal(registers + "access_address");
+    access_wdata = Signal(registers + "access_wdata");
+  }
+};
+
+// RING MASTER
+// One request at a time. Requests are driven after a rising ring_clk edge and responses are
+// sampled before one.
+
+struct RingRequest {
+  uint64_t packet = 0;
+  uint32_t expected = 0;  // data of the response
+  std::string what;
+};
+
+uint64_t ring_request(bool write, int target, int address, uint32_t data) {
+  return uint64_t{write} << 46 | uint64_t(target & 15) << 40 | uint64_t(address & 0xff) << 32 | data;
+}
+
 // WORKLOAD
 
 uint64_t query_lane(std::mt19937_64& random, uint16_t tag) {
@@ -156,16 +195,30 @@
   return wmr::build_shard(symbols);
 }
 
-enum class Phase { Reset, FirstLoad, Traffic, SecondLoad, TrafficAfterLoad, CoreReset, Reload, LastTraffic, Drain };
+enum class Phase {
+  Reset,
+  Mirror,
+  FirstLoad,
+  Traffic,
+  SecondLoad,
+  TrafficAfterLoad,
+  CoreReset,
+  MirrorAfterReset,
+  Reload,
+  LastTraffic,
+  Drain
+};
 
 const char* phase_name(Phase phase) {
   switch (phase) {
     case Phase::Reset: return "reset";
+    case Phase::Mirror: return "mirror";
     case Phase::FirstLoad: return "first load";
     case Phase::Traffic: return "traffic";
     case Phase::SecondLoad: return "second load";
     case Phase::TrafficAfterLoad: return "traffic after load";
     case Phase::CoreReset: return "core reset";
+    case Phase::MirrorAfterReset: return "mirror after reset";
     case Phase::Reload: return "reload";
     case Phase::LastTraffic: return "last traffic";
     default: return "drain";
@@ -230,6 +283,10 @@
     std::string word = argv[n];
     if (word == "--break-model") {
       options.break_model = true;
+    } else if (word == "--break-dispatcher") {
+      options.break_dispatcher = true;
+    } else if (word == "--mirror" && n + 1 < argc) {
+      options.mirror = static_cast<int>(std::strtoul(argv[++n], nullptr, 0)) & 7;
     } else if (word == "--seed" && n + 1 < argc) {
       options.seed = static_cast<uint32_t>(std::strtoul(argv[++n], nullptr, 0));
     } else if (word == "--traffic" && n + 1 < argc) {
@@ -239,7 +296,9 @@
     } else if (word[0] == '+') {
       continue;
     } else {
-      std::printf("usage: %s [--seed N] [--traffic CYCLES] [--report N] [--break-model]\n", argv[0]);
+      std::printf("usage: %s [--seed N] [--mirror BITS] [--traffic CYCLES] [--report N] [--break-model] "
+                  "[--break-dispatcher]\n",
+                  argv[0]);
       std::exit(2);
     }
   }
@@ -284,6 +343,64 @@
   std::vector<bool> reset_seen(kTiles, false);
   int reported = 0;
 
+  // DISPATCHER
+  // The model takes the head beat from the beats accepted at the pins, in order, and the
+  // returned credits and top register accesses from the RTL. Each lane that it charges to a
+  // tile must reach that tile's pins, in order.
+  DispatcherSignals dispatcher;
+  wmr::DispatcherModel dispatcher_model(options.break_dispatcher);
+  std::deque<std::array<uint64_t, 4>> beats_taken;
+  std::vector<std::deque<uint64_t>> queries_expected(kTiles);
+  Tally dispatcher_tally;
+  bool dispatcher_reset_seen = false;
+  bool dispatcher_comparing = false;
+  long long beats_accepted = 0;
+  long long lanes_redirected = 0;
+  long long lanes_charged = 0;
+  std::vector<long long> queries_checked(kTiles, 0);
+  long long mirror_writes = 0;
+  auto report = [&](const std::string& text) {
+    if (reported < options.report_limit) {
+      std::printf("%s\n", text.c_str());
+      reported++;
+    }
+  };
+
+  // RING
+  std::deque<RingRequest> ring_queue;
+  RingRequest ring_current;
+  bool ring_waiting = false;
+  long long ring_answers = 0;
+  long long ring_faults = 0;
+  auto ring_response = [&](uint64_t packet) {
+    char line[200];
+    uint64_t echoed = uint64_t{1} << 46 | uint64_t{0xfff} << 32;
+    bool matches = ((packet >> 47) & 1) && ((packet >> 44) & 3) == 0 &&
+                   (packet & echoed) == (ring_current.packet & echoed) &&
+                   (packet & 0xffffffff) == ring_current.expected;
+    std::snprintf(line, sizeof line, "ring: %s answered %012" PRIx64 ", %s", ring_current.what.c_str(), packet,
+                  matches ? "as expected" : "wrong");
+    std::printf("%s\n", line);
+    ring_answers++;
+    ring_faults += matches ? 0 : 1;
+    ring_waiting = false;
+  };
+  auto ring_mirror_sequence = [&](int bits) {
+    RingRequest request;
+    request.packet = ring_request(false, 0, wmr::kRegisterMirror, 0);
+    request.expected = 0;
+    request.what = "MIRROR read after reset";
+    ring_queue.push_back(request);
+    request.packet = ring_request(true, 0, wmr::kRegisterMirror, 0xfffffff8u | static_cast<uint32_t>(bits));
+    request.expected = 0;
+    request.what = "MIRROR write of " + std::to_string(bits);
+    ring_queue.push_back(request);
+    request.packet = ring_request(false, 0, wmr::kRegisterMirror, 0);
+    request.expected = static_cast<uint32_t>(bits);
+    request.what = "MIRROR read back";
+    ring_queue.push_back(request);
+  };
+
   // SOURCES
   Phase phase = Phase::Reset;
   int phase_start = 0;
@@ -301,8 +418,26 @@
   auto advance = [&](uint64_t until) {
     while (next_ring_edge < until) {
       context->time(next_ring_edge);
+      bool rising = !engine->ring_clk;
+      bool request_taken = rising && engine->ring_in_valid && engine->ring_in_ready;
+      bool response_seen = rising && engine->ring_out_valid;
+      uint64_t response = engine->ring_out_data;
       engine->ring_clk = !engine->ring_clk;
       engine->eval();
+      if (request_taken) {
+        engine->ring_in_valid = 0;
+        ring_waiting = true;
+      }
+      if (response_seen && ring_waiting) {
+        ring_response(response);
+      }
+      if (rising && !ring_waiting && !engine->ring_in_valid && !ring_queue.empty()) {
+        ring_current = ring_queue.front();
+        ring_queue.pop_front();
+        engine->ring_in_valid = 1;
+        engine->ring_in_data = ring_current.packet;
+      }
+      engine->eval();
       next_ring_edge += kRingHalfPeriod;
     }
     time = until;
@@ -330,7 +465,21 @@
     switch (phase) {
       case Phase::Reset:
         if (age == kResetCycles) {
-          next = Phase::FirstLoad;
+          next = Phase::Mirror;
+        }
+        break;
+      case Phase::Mirror:
+      case Phase::MirrorAfterReset:
+        if (age == kRingStart) {
+          ring_mirror_sequence(options.mirror);
+        }
+        if (age > kRingStart && ring_queue.empty() && !ring_waiting && !engine->ring_in_valid) {
+          if (phase == Phase::MirrorAfterReset) {
+            start_load(0x3f);
+            next = Phase::Reload;
+          } else {
+            next = Phase::FirstLoad;
+          }
         }
         break;
       case Phase::FirstLoad:
@@ -363,8 +512,7 @@
           query_pending = false;
         }
         if (age == kResetCycles) {
-          start_load(0x3f);
-          next = Phase::Reload;
+          next = Phase::MirrorAfterReset;
         }
         break;
       case Phase::Reload:
@@ -419,7 +567,93 @@
     }
     engine->eval();
 
-    // COMPARE AND STEP THE MODELS
+    // COMPARE AND STEP THE DISPATCHER MODEL
+    wmr::DispatcherInputs dispatch_in;
+    dispatch_in.rst_n = dispatcher.rst_n.read() != 0;
+    dispatch_in.head_valid = dispatcher.head_valid.read() != 0;
+    dispatch_in.credit_return = static_cast<uint8_t>(dispatcher.credit_return.read());
+    dispatch_in.register_valid = dispatcher.access_valid.read() != 0;
+    dispatch_in.register_write = dispatcher.access_write.read() != 0;
+    dispatch_in.register_address = static_cast<uint8_t>(dispatcher.access_address.read());
+    dispatch_in.register_wdata = static_cast<uint32_t>(dispatcher.access_wdata.read());
+    if (!dispatch_in.rst_n) {
+      dispatcher_reset_seen = true;
+      dispatcher_comparing = false;
+      beats_taken.clear();
+      for (std::deque<uint64_t>& queue : queries_expected) {
+        queue.clear();
+      }
+    } else if (dispatcher_reset_seen) {
+      dispatcher_comparing = true;
+    }
+    bool mirror_write = dispatch_in.register_valid && dispatch_in.register_write &&
+                        dispatch_in.register_address == wmr::kRegisterMirror;
+    mirror_writes += mirror_write ? 1 : 0;
+    if (dispatcher_comparing) {
+      std::string difference;
+      char line[200];
+      if (dispatch_in.head_valid && beats_taken.empty()) {
+        difference += " head beat valid in RTL with no beat taken at the pins";
+      } else if (dispatch_in.head_valid) {
+        uint64_t lane_valid = dispatcher.head_lane_valid.read();
+        uint64_t lane_tile = dispatcher.head_lane_tile.read();
+        for (int lane = 0; lane < 4; lane++) {
+          dispatch_in.head_lane[lane] = beats_taken.front()[lane];
+          uint64_t query = dispatch_in.head_lane[lane];
+          bool valid = (query >> 63) & 1;
+          bool tile_differs = ((lane_tile >> (3 * lane)) & 7) != ((query >> 59) & 7);
+          if (((lane_valid >> lane) & 1) != valid || (valid && tile_differs)) {
+            std::snprintf(line, sizeof line, " head lane %d differs from the beat taken at the pins", lane);
+            difference += line;
+          }
+        }
+      }
+      wmr::DispatcherCheck predicted = dispatcher_model.check(dispatch_in);
+      bool rtl_accept = dispatcher.accept.read() != 0;
+      if (rtl_accept != predicted.accept) {
+        std::snprintf(line, sizeof line, " accept %d in RTL, %d in model", rtl_accept, predicted.accept);
+        difference += line;
+      }
+      if (dispatch_in.head_valid) {
+        uint64_t route = 0;
+        for (int lane = 0; lane < 4; lane++) {
+          if (predicted.tile[lane] >= 0) {
+            route |= uint64_t{1} << (4 * predicted.tile[lane] + lane);
+          }
+        }
+        uint64_t rtl_route = dispatcher.lane_route.read();
+        if (rtl_route != route) {
+          std::snprintf(line, sizeof line, " lane routes %06" PRIx64 " in RTL, %06" PRIx64 " in model", rtl_route,
+                        route);
+          difference += line;
+        }
+      }
+      if (rtl_accept && !beats_taken.empty()) {
+        beats_taken.pop_front();
+      }
+      if (rtl_accept && predicted.accept) {
+        beats_accepted++;
+        for (int lane = 0; lane < 4; lane++) {
+          int tile = predicted.tile[lane];
+          if (tile < 0) {
+            continue;
+          }
+          int addressed = static_cast<int>((dispatch_in.head_lane[lane] >> 59) & 7);
+          lanes_charged++;
+          lanes_redirected += addressed < kTiles && addressed != tile ? 1 : 0;
+          queries_expected[tile].push_back(dispatch_in.head_lane[lane]);
+        }
+      }
+      if (difference.empty()) {
+        dispatcher_tally.passed++;
+      } else {
+        dispatcher_tally.failed++;
+        report("MISMATCH cycle " + std::to_string(cycle) + " dispatcher (" + phase_name(phase) + "):" + difference);
+      }
+    }
+    dispatcher_model.clock(dispatch_in);
+
+    // COMPARE AND STEP THE TILE MODELS
     bool steady = phase == Phase::Traffic || phase == Phase::TrafficAfterLoad || phase == Phase::LastTraffic;
     traffic_cycles += steady ? 1 : 0;
     for (int tile = 0; tile < kTiles; tile++) {
@@ -432,6 +666,23 @@
       if (comparing[tile]) {
         wmr::TileOutputs rtl = tiles[tile].outputs();
         std::string difference = compare(rtl, models[tile].outputs(), &tally[tile].grants);
+        if (dispatcher_comparing && in.tq_valid) {
+          std::deque<uint64_t>& expected = queries_expected[tile];
+          char line[200];
+          if (expected.empty()) {
+            std::snprintf(line, sizeof line, " query %016" PRIx64 " at tq_data, none charged to this tile",
+                          in.tq_data);
+            difference += line;
+          } else {
+            if (expected.front() != in.tq_data) {
+              std::snprintf(line, sizeof line, " query %016" PRIx64 " at tq_data, %016" PRIx64 " charged next",
+                            in.tq_data, expected.front());
+              difference += line;
+            }
+            expected.pop_front();
+            queries_checked[tile]++;
+          }
+        }
         if (difference.empty()) {
           tally[tile].passed++;
         } else {
@@ -467,6 +718,7 @@
       for (uint64_t lane : query_beat) {
         lanes_sent += lane >> 63;
       }
+      beats_taken.push_back({query_beat[0], query_beat[1], query_beat[2], query_beat[3]});
       query_pending = false;
     }
     if (load_fire) {
@@ -498,11 +750,41 @@
       std::printf("FAULT tile %d: no grant was compared\n", tile);
       failed++;
     }
+    std::printf("tile %d: %lld queries reached the tile as charged\n", tile, queries_checked[tile]);
+    if (!queries_expected[tile].empty()) {
+      std::printf("FAULT tile %d: %zu charged queries never reached the tile\n", tile, queries_expected[tile].size());
+      failed++;
+    }
     passed += tally[tile].passed;
     failed += tally[tile].failed;
   }
+
+  std::printf("dispatcher: %lld cycles compared, %lld beats accepted, %lld lanes charged, %lld redirected, "
+              "%lld mismatching cycles\n",
+              dispatcher_tally.passed + dispatcher_tally.failed, beats_accepted, lanes_charged, lanes_redirected,
+              dispatcher_tally.failed);
+  std::printf("ring: %lld responses, %lld wrong, %lld MIRROR writes at the top registers\n", ring_answers,
+              ring_faults, mirror_writes);
+  if (beats_accepted == 0) {
+    std::printf("FAULT dispatcher: no beat was accepted\n");
+    failed++;
+  }
+  if (!beats_taken.empty()) {
+    std::printf("FAULT dispatcher: %zu beats taken at the pins were never accepted\n", beats_taken.size());
+    failed++;
+  }
+  if (options.mirror != 0 && lanes_redirected == 0) {
+    std::printf("FAULT dispatcher: MIRROR is %d and no lane was redirected\n", options.mirror);
+    failed++;
+  }
+  if (ring_answers != 6 || mirror_writes != 2) {
+    std::printf("FAULT ring: expected 6 responses and 2 MIRROR writes\n");
+    failed++;
+  }
+  passed += dispatcher_tally.passed;
+  failed += dispatcher_tally.failed + ring_faults;
   std::printf("%d cycles, %lld query lanes sent, %lld results received\n", cycle, lanes_sent, results_seen);
-  std::printf("one comparison is one tile in one cycle, with its eight grants and its outputs\n");
+  std::printf("one comparison is one tile or the dispatcher in one cycle, with its grants, routes and outputs\n");
   std::printf("every FAULT line above counts as one more failure\n");
   failed += stuck ? 1 : 0;
   std::printf("%lld passed, %lld failed\n", passed, failed);
