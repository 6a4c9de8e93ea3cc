--- a/tests/grant_trace/grant_trace.cpp
+++ b/tests/grant_trace/grant_trace.cpp
@@ -30,11 +30,15 @@
   uint32_t seed = 1;
   bool break_model = false;
   bool break_dispatcher = false;
+  bool break_fence = false;
   int mirror = 0;
+  std::vector<int> fences;  // written before MIRROR, then in turn during traffic
   int traffic_cycles = 3000;
   int report_limit = 20;
 };
 
+constexpr int kFenceWrites = 3;  // in each traffic phase
+
 // SIGNAL ACCESS
 
 class Signal {
@@ -285,8 +289,19 @@
       options.break_model = true;
     } else if (word == "--break-dispatcher") {
       options.break_dispatcher = true;
+    } else if (word == "--break-fence") {
+      options.break_fence = true;
     } else if (word == "--mirror" && n + 1 < argc) {
       options.mirror = static_cast<int>(std::strtoul(argv[++n], nullptr, 0)) & 7;
+    } else if (word == "--fence" && n + 1 < argc) {
+      std::string list = argv[++n];
+      for (size_t start = 0; start <= list.size();) {
+        size_t end = list.find(',', start);
+        end = end == std::string::npos ? list.size() : end;
+        options.fences.push_back(static_cast<int>(std::strtoul(list.substr(start, end - start).c_str(), nullptr, 0)) &
+                                 0x3f);
+        start = end + 1;
+      }
     } else if (word == "--seed" && n + 1 < argc) {
       options.seed = static_cast<uint32_t>(std::strtoul(argv[++n], nullptr, 0));
     } else if (word == "--traffic" && n + 1 < argc) {
@@ -296,8 +311,8 @@
     } else if (word[0] == '+') {
       continue;
     } else {
-      std::printf("usage: %s [--seed N] [--mirror BITS] [--traffic CYCLES] [--report N] [--break-model] "
-                  "[--break-dispatcher]\n",
+      std::printf("usage: %s [--seed N] [--mirror BITS] [--fence BITS,...] [--traffic CYCLES] [--report N] "
+                  "[--break-model] [--break-dispatcher] [--break-fence]\n",
                   argv[0]);
       std::exit(2);
     }
@@ -348,7 +363,7 @@
   // returned credits and top register accesses from the RTL. Each lane that it charges to a
   // tile must reach that tile's pins, in order.
   DispatcherSignals dispatcher;
-  wmr::DispatcherModel dispatcher_model(options.break_dispatcher);
+  wmr::DispatcherModel dispatcher_model(options.break_dispatcher, options.break_fence);
   std::deque<std::array<uint64_t, 4>> beats_taken;
   std::vector<std::deque<uint64_t>> queries_expected(kTiles);
   Tally dispatcher_tally;
@@ -359,6 +374,8 @@
   long long lanes_charged = 0;
   std::vector<long long> queries_checked(kTiles, 0);
   long long mirror_writes = 0;
+  long long fence_writes = 0;
+  long long lanes_fenced = 0;
   auto report = [&](const std::string& text) {
     if (reported < options.report_limit) {
       std::printf("%s\n", text.c_str());
@@ -372,6 +389,27 @@
   bool ring_waiting = false;
   long long ring_answers = 0;
   long long ring_faults = 0;
+  long long ring_requests = 0;
+  long long mirror_writes_sent = 0;
+  long long fence_writes_sent = 0;
+  size_t next_fence = 1;
+  int fence_written = 0;
+  auto ring_send = [&](bool write, int address, uint32_t data, uint32_t expected, const std::string& what) {
+    RingRequest request;
+    request.packet = ring_request(write, 0, address, data);
+    request.expected = expected;
+    request.what = what;
+    ring_queue.push_back(request);
+    ring_requests++;
+    mirror_writes_sent += write && address == wmr::kRegisterMirror ? 1 : 0;
+    fence_writes_sent += write && address == wmr::kRegisterFence ? 1 : 0;
+  };
+  auto ring_fence_write = [&](int bits) {
+    ring_send(true, wmr::kRegisterFence, 0xffffffc0u | static_cast<uint32_t>(bits), 0,
+              "FENCE write of " + std::to_string(bits));
+    ring_send(false, wmr::kRegisterFence, 0, static_cast<uint32_t>(bits), "FENCE read back");
+    fence_written = bits;
+  };
   auto ring_response = [&](uint64_t packet) {
     char line[200];
     uint64_t echoed = uint64_t{1} << 46 | uint64_t{0xfff} << 32;
@@ -385,20 +423,17 @@
     ring_faults += matches ? 0 : 1;
     ring_waiting = false;
   };
+  // FENCE goes first, so that a pair is never enabled without its fence. The writes under
+  // traffic go on through the list after a core reset.
   auto ring_mirror_sequence = [&](int bits) {
-    RingRequest request;
-    request.packet = ring_request(false, 0, wmr::kRegisterMirror, 0);
-    request.expected = 0;
-    request.what = "MIRROR read after reset";
-    ring_queue.push_back(request);
-    request.packet = ring_request(true, 0, wmr::kRegisterMirror, 0xfffffff8u | static_cast<uint32_t>(bits));
-    request.expected = 0;
-    request.what = "MIRROR write of " + std::to_string(bits);
-    ring_queue.push_back(request);
-    request.packet = ring_request(false, 0, wmr::kRegisterMirror, 0);
-    request.expected = static_cast<uint32_t>(bits);
-    request.what = "MIRROR read back";
-    ring_queue.push_back(request);
+    if (!options.fences.empty()) {
+      ring_send(false, wmr::kRegisterFence, 0, 0, "FENCE read after reset");
+      ring_fence_write(options.fences[0]);
+    }
+    ring_send(false, wmr::kRegisterMirror, 0, 0, "MIRROR read after reset");
+    ring_send(true, wmr::kRegisterMirror, 0xfffffff8u | static_cast<uint32_t>(bits), 0,
+              "MIRROR write of " + std::to_string(bits));
+    ring_send(false, wmr::kRegisterMirror, 0, static_cast<uint32_t>(bits), "MIRROR read back");
   };
 
   // SOURCES
@@ -534,6 +569,16 @@
       std::printf("cycle %d: %s\n", cycle, phase_name(phase));
     }
 
+    // FENCE UNDER TRAFFIC
+    // The writes land while queries are in flight, each at a random phase of the ring clock.
+    bool traffic_phase = phase == Phase::Traffic || phase == Phase::TrafficAfterLoad || phase == Phase::LastTraffic;
+    int fence_interval = options.traffic_cycles / (kFenceWrites + 1);
+    if (options.fences.size() > 1 && traffic_phase && fence_interval > 0 && age > 0 && age % fence_interval == 0 &&
+        age / fence_interval <= kFenceWrites) {
+      ring_fence_write(options.fences[next_fence]);
+      next_fence = next_fence + 1 < options.fences.size() ? next_fence + 1 : 0;
+    }
+
     bool core_reset = phase == Phase::Reset || phase == Phase::CoreReset;
     bool queries_on = phase == Phase::Traffic || phase == Phase::SecondLoad || phase == Phase::TrafficAfterLoad ||
                       phase == Phase::Reload || phase == Phase::LastTraffic;
@@ -588,7 +633,10 @@
     }
     bool mirror_write = dispatch_in.register_valid && dispatch_in.register_write &&
                         dispatch_in.register_address == wmr::kRegisterMirror;
+    bool fence_write = dispatch_in.register_valid && dispatch_in.register_write &&
+                       dispatch_in.register_address == wmr::kRegisterFence;
     mirror_writes += mirror_write ? 1 : 0;
+    fence_writes += fence_write ? 1 : 0;
     if (dispatcher_comparing) {
       std::string difference;
       char line[200];
@@ -641,6 +689,10 @@
           int addressed = static_cast<int>((dispatch_in.head_lane[lane] >> 59) & 7);
           lanes_charged++;
           lanes_redirected += addressed < kTiles && addressed != tile ? 1 : 0;
+          lanes_fenced += addressed < kTiles && addressed != tile && ((dispatcher_model.fence() >> addressed) & 1) &&
+                                  !((dispatcher_model.fence() >> tile) & 1)
+                              ? 1
+                              : 0;
           queries_expected[tile].push_back(dispatch_in.head_lane[lane]);
         }
       }
@@ -763,8 +815,10 @@
               "%lld mismatching cycles\n",
               dispatcher_tally.passed + dispatcher_tally.failed, beats_accepted, lanes_charged, lanes_redirected,
               dispatcher_tally.failed);
-  std::printf("ring: %lld responses, %lld wrong, %lld MIRROR writes at the top registers\n", ring_answers,
-              ring_faults, mirror_writes);
+  std::printf("ring: %lld responses, %lld wrong, %lld MIRROR writes and %lld FENCE writes at the top registers\n",
+              ring_answers, ring_faults, mirror_writes, fence_writes);
+  std::printf("fence: %lld lanes for a fenced tile sent to its partner, last FENCE written 0x%02x\n", lanes_fenced,
+              fence_written);
   if (beats_accepted == 0) {
     std::printf("FAULT dispatcher: no beat was accepted\n");
     failed++;
@@ -777,8 +831,13 @@
     std::printf("FAULT dispatcher: MIRROR is %d and no lane was redirected\n", options.mirror);
     failed++;
   }
-  if (ring_answers != 6 || mirror_writes != 2) {
-    std::printf("FAULT ring: expected 6 responses and 2 MIRROR writes\n");
+  if (options.fences.size() > 1 && lanes_fenced == 0) {
+    std::printf("FAULT dispatcher: FENCE was written and no lane for a fenced tile went to its partner\n");
+    failed++;
+  }
+  if (ring_answers != ring_requests || mirror_writes != mirror_writes_sent || fence_writes != fence_writes_sent) {
+    std::printf("FAULT ring: expected %lld responses, %lld MIRROR writes and %lld FENCE writes\n", ring_requests,
+                mirror_writes_sent, fence_writes_sent);
     failed++;
   }
   passed += dispatcher_tally.passed;
