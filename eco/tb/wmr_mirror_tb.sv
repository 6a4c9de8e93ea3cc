module wmr_mirror_tb;

  import wmr_shard_pkg::*;

  // PINS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic q_tvalid;
  logic [255:0] q_tdata;
  wire q_tready;
  wire r_tvalid;
  wire [255:0] r_tdata;
  logic r_tready;
  logic ld_tvalid;
  wire ld_tready;
  logic [63:0] ld_tdata;
  logic ld_tlast;
  logic ring_in_valid;
  wire ring_in_ready;
  logic [47:0] ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [26:0] scan_in;
  wire [26:0] scan_out;

  wmr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .q_tvalid(q_tvalid),
    .q_tready(q_tready),
    .q_tdata(q_tdata),
    .r_tvalid(r_tvalid),
    .r_tready(r_tready),
    .r_tdata(r_tdata),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONSTANTS
  localparam int TILES = 6;
  localparam int QUEUE_DEPTH = 16;        // spine queue entries, the dispatcher's free count when idle
  localparam int TILE_CREDITS = 8;        // tile input buffer entries
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_RING_CYCLES = 8;
  localparam bit [31:0] ENGINE_ID = 32'h574D_5201;
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_MIRROR = 'h10;
  localparam int ADDRESS_STATUS = 'h00;
  localparam int ADDRESS_ANSWERED = 'h01;
  localparam int NONE = -1;               // an invalid lane
  localparam int IDLE = QUEUE_DEPTH;      // the free count of an idle tile
  localparam int PROBE_CYCLES = 300;

  // RUN SETTINGS
  string test_name = "tie";
  string broken_rule = "";                // a wrong reference rule, which every run that meets it must fail
  int seed = 1;
  real clk_period = 0.9009;
  real ring_offset = 0.0;
  wmr_random random;
  wmr_random traffic;
  wmr_random ring_noise;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  // The ring clock starts at an odd offset and drifts by 0.3%, so ring writes meet the core clock
  // at many phases.
  task automatic run_ring_clk();
    int count;
    real half;
    count = 0;
    ring_clk = 1'b0;
    #(ring_offset);
    forever begin
      int ramp;
      ramp = count % 200;
      ramp = ramp < 100 ? ramp : 200 - ramp;
      half = (10.0 + 0.0006 * real'(ramp - 50)) / 2.0;
      ring_clk = 1'b1;
      #(half);
      ring_clk = 1'b0;
      #(half);
      count++;
    end
  endtask

  // IMAGES AND THE MIRROR BITS
  // Shard A in the even tiles and its copy with bit 0 flipped in the odd ones, so that the value of
  // an access result names the tile of a pair that answered it.
  wmr_shard shard_a;
  wmr_shard shard_b;
  wmr_shard tile_image [TILES];
  bit [2:0] mirror_now = 3'd0;            // the bits as last written, or cleared by a core reset

  // QUERY STATE
  bit [255:0] query_queue [$];
  bit [255:0] query_beat = '0;
  bit query_offered = 1'b0;
  bit skewed_traffic = 1'b0;
  int skew_percent = 10;                  // share of the skewed queries addressed to the odd tile of a pair

  bit tag_busy [65536];
  bit [63:0] tag_query [65536];
  bit [5:0] tag_allowed [65536];          // tiles that may answer the query
  longint tag_answered_cycle [65536];
  int next_tag = 0;

  int outstanding = 0;
  longint queries_taken = 0;
  longint results_taken = 0;
  longint addressed_taken [8];            // by the tile field of the lanes taken
  longint answered_known [TILES];         // results whose answering tile is known, since the last core reset
  longint answered_open = 0;              // results that more than one allowed tile could have given
  bit [5:0] open_tiles = '0;
  bit [5:0] held_tiles = '0;              // tiles stopped behind an open load packet

  // LOADER STATE
  load_beat_t load_queue [$];
  load_beat_t load_beat;
  load_beat_t held_data;
  bit load_offered = 1'b0;
  longint load_beats_accepted = 0;

  // RING STATE
  typedef struct {
    int id;
    bit [47:0] packet;
  } ring_item_t;

  ring_item_t ring_queue [$];
  ring_item_t ring_offer;
  ring_item_t ring_current;
  bit ring_offered = 1'b0;
  bit ring_outstanding = 1'b0;
  int ring_next_id = 0;
  bit [47:0] ring_response_of [int];
  bit ring_lost_of [int];
  longint ring_accepts = 0;

  // PAIR CHOICE
  function automatic bit pair_enabled(int tile, bit [2:0] mirror);
    if (broken_rule == "pairs_always_on")
      return 1'b1;
    if (broken_rule == "pairs_never_on")
      return 1'b0;
    return mirror[tile >> 1];
  endfunction

  // Places the valid lanes of one beat and tells whether the beat is accepted. Each enabled pair
  // compares its two free counts once for the whole beat.
  function automatic bit place_beat(input int lane_tiles [4], input int free [TILES], input bit [2:0] mirror,
                                    output int destinations [4]);
    int charged [TILES];
    int compared [TILES];                 // lanes already placed, seen only by the lanes_counted rule
    bit accepted;
    foreach (charged[tile]) begin
      charged[tile] = 0;
      compared[tile] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int addressed;
      int partner;
      int partner_room;
      int addressed_room;
      int destination;
      destinations[lane] = NONE;
      if (lane_tiles[lane] == NONE)
        continue;
      addressed = lane_tiles[lane] > 5 ? 0 : lane_tiles[lane];
      partner = addressed ^ 1;
      partner_room = free[partner] - (broken_rule == "lanes_counted" ? compared[partner] : 0);
      addressed_room = free[addressed] - (broken_rule == "lanes_counted" ? compared[addressed] : 0);
      if (lane_tiles[lane] > 5 && broken_rule != "far_tiles_paired")
        destination = 0;
      else if (!pair_enabled(addressed, mirror))
        destination = addressed;
      else if (broken_rule == "tie_to_partner")
        destination = partner_room >= addressed_room ? partner : addressed;
      else
        destination = partner_room > addressed_room ? partner : addressed;
      destinations[lane] = destination;
      compared[destination]++;
      if (!(lane_tiles[lane] > 5 && broken_rule == "far_tiles_uncharged"))
        charged[destination]++;
    end
    accepted = 1'b1;
    foreach (charged[tile])
      if (charged[tile] > free[tile])
        accepted = 1'b0;
    return accepted;
  endfunction

  // Tiles that may answer a lane whose beat is placed at a moment the bench does not follow
  function automatic bit [5:0] possible_tiles(int tile, bit [2:0] mirror);
    int addressed;
    addressed = tile > 5 ? 0 : tile;
    if (tile > 5 && broken_rule != "far_tiles_paired")
      return 6'b1;
    if (pair_enabled(addressed, mirror))
      return 6'(1 << addressed) | 6'(1 << (addressed ^ 1));
    return 6'(1 << addressed);
  endfunction

  // The examples of the interface specification, with only tiles 0 and 1 enabled
  localparam int EXAMPLES = 6;

  function automatic void check_rule_table();
    int free_rows [EXAMPLES][2] = '{'{5, 3}, '{2, 2}, '{0, 4}, '{3, 0}, '{2, 1}, '{1, 1}};
    int lane_rows [EXAMPLES][4] = '{'{1, 1, 1, 1}, '{0, 1, 0, 1}, '{0, 0, NONE, NONE}, '{6, 1, 1, 1}, '{0, 0, 1, NONE},
                                    '{1, 0, 1, 0}};
    int goes_rows [EXAMPLES][4] = '{'{0, 0, 0, 0}, '{0, 1, 0, 1}, '{1, 1, NONE, NONE}, '{0, 0, 0, 0}, '{0, 0, 0, NONE},
                                    '{1, 0, 1, 0}};
    bit accepted_rows [EXAMPLES] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < EXAMPLES; row++) begin
      int free [TILES];
      int lanes [4];
      int destinations [4];
      bit accepted;
      foreach (free[tile])
        free[tile] = QUEUE_DEPTH;
      free[0] = free_rows[row][0];
      free[1] = free_rows[row][1];
      lanes = lane_rows[row];
      accepted = place_beat(lanes, free, 3'b001, destinations);
      if (accepted != accepted_rows[row] || destinations != goes_rows[row]) begin
        fail($sformatf("the bench's pair choice gives %s for row %0d of the specification's examples, which gives %s",
                       placement_text(destinations, accepted), row + 1, placement_text(goes_rows[row], accepted_rows[row])));
        mismatches++;
      end
    end
    $display("rule table: %0d of %0d examples as specified %s", EXAMPLES - mismatches, EXAMPLES,
             mismatches == 0 ? "PASS" : "FAIL");
  endfunction

  function automatic string lane_text(int lanes [4]);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++)
      text = {text, lane == 0 ? "" : ",", lanes[lane] == NONE ? "-" : $sformatf("%0d", lanes[lane])};
    return text;
  endfunction

  function automatic string placement_text(int destinations [4], bit accepted);
    return $sformatf("%s %s", lane_text(destinations), accepted ? "accepted" : "held");
  endfunction

  // TAGS AND QUERIES
  function automatic int allocate_tag();
    for (int attempt = 0; attempt < 65536; attempt++) begin
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 65536;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        tag_answered_cycle[tag] = -1;
        return tag;
      end
    end
    $fatal(1, "no free query tag");
    return 0;
  endfunction

  function automatic bit [63:0] access_query(wmr_random source, int tile, bit [5:0] allowed);
    bit [63:0] query;
    int tag;
    tag = allocate_tag();
    query = query_lane(1'b1, tile, tag, source.below(256), source.below(SYMBOLS), source.next());
    tag_query[tag] = query;
    tag_allowed[tag] = allowed;
    return query;
  endfunction

  function automatic bit [63:0] rank_query(wmr_random source, int tile, bit [5:0] allowed);
    bit [63:0] query;
    int tag;
    tag = allocate_tag();
    query = query_lane(1'b0, tile, tag, source.below(256), source.below(SYMBOLS + 1), source.next());
    tag_query[tag] = query;
    tag_allowed[tag] = allowed;
    return query;
  endfunction

  function automatic bit [63:0] empty_lane(wmr_random source);
    bit [63:0] lane;
    lane = source.next();
    lane[63] = 1'b0;
    return lane;
  endfunction

  function automatic bit [255:0] skewed_beat(wmr_random source);
    bit [255:0] beat;
    for (int lane = 0; lane < 4; lane++) begin
      int tile;
      tile = 2 * source.below(3) + int'(source.chance(skew_percent));
      beat[64 * lane +: 64] = rank_query(source, tile, possible_tiles(tile, mirror_now));
    end
    return beat;
  endfunction

  // RESULTS
  function automatic void take_result(bit [63:0] lane);
    int tag;
    bit [63:0] query;
    bit [5:0] matching;
    bit [5:0] candidates;
    tag = int'(lane[47:32]);
    if (!tag_busy[tag] || tag_answered_cycle[tag] >= 0) begin
      fail($sformatf("result %h has no query outstanding with its tag (duplicate or invented)", lane));
      return;
    end
    query = tag_query[tag];
    matching = '0;
    for (int tile = 0; tile < TILES; tile++)
      matching[tile] = lane == result_lane(query, tile_image[tile]);
    candidates = matching & tag_allowed[tag];

    // A wrong answer from within the pair is still counted for that tile, so that the ANSWERED
    // checks of the later cases stay valid.
    if (candidates == '0) begin
      fail($sformatf("result %h for query %h: expected from tiles %b, but it is the answer of tiles %b",
                     lane, query, tag_allowed[tag], matching));
      candidates = matching & (tag_allowed[tag] | tag_allowed[tag] << 1 & 6'b101010 | tag_allowed[tag] >> 1 & 6'b010101);
    end
    if (candidates == '0)
      answered_open++;
    else if ($onehot(candidates)) begin
      int tile;
      tile = $clog2(candidates);
      answered_known[tile]++;
      if (held_tiles[tile])
        fail($sformatf("tile %0d answered query %h while its load packet was still open", tile, query));
    end else begin
      answered_open++;
      open_tiles |= candidates;
    end
    tag_answered_cycle[tag] = cycle;
    tag_busy[tag] = 1'b0;
    outstanding--;
    results_taken++;
  endfunction

  function automatic void take_result_beat(bit [255:0] beat);
    bit ended;
    ended = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      bit [63:0] result;
      result = beat[64 * lane +: 64];
      if (!result[63]) begin
        ended = 1'b1;
        if (result != '0)
          fail($sformatf("result lane %0d is not valid but not zero: %h", lane, result));
        continue;
      end
      if (ended)
        fail($sformatf("result lane %0d is valid after an empty lane: %h", lane, beat));
      take_result(result);
    end
    if (beat[63] !== 1'b1)
      fail($sformatf("result beat with r_tvalid high has no valid lane: %h", beat));
  endfunction

  // CORE RESET BOOKKEEPING
  // The runs reset the core only with no query in flight. Every tile is unloaded and MIRROR is clear.
  realtime core_reset_fall = 0.0;
  longint core_release_cycle = 0;

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    if (outstanding != 0)
      $fatal(1, "core reset with %0d queries in flight", outstanding);
    foreach (tile_image[tile])
      tile_image[tile] = null;
    foreach (answered_known[tile])
      answered_known[tile] = 0;
    answered_open = 0;
    open_tiles = '0;
    mirror_now = 3'd0;
    load_queue.delete();
    load_offered = 1'b0;
    held_tiles = '0;
  end

  always @(posedge rst_n)
    core_release_cycle = cycle;

  function automatic bit core_reset_settled();
    return rst_n === 1'b0 && $realtime - core_reset_fall > 0.002;
  endfunction

  // CORE CLOCK SIDE
  always @(posedge clk) begin
    bit [255:0] query_data;
    bit [63:0] load_data;
    bit load_last;
    cycle++;

    if (core_reset_settled() && (q_tready !== 1'b0 || ld_tready !== 1'b0))
      fail("a ready output is not low while rst_n is asserted");
    if (rst_n === 1'b1 && cycle > core_release_cycle + 8 && $isunknown({q_tready, r_tvalid, ld_tready}))
      fail("a stream control output is unknown after reset");

    // Results
    if (r_tvalid === 1'b1 && r_tready === 1'b1)
      take_result_beat(r_tdata);
    r_tready <= rst_n === 1'b1;

    // Queries
    if (q_tvalid === 1'b1 && q_tready === 1'b1) begin
      for (int lane = 0; lane < 4; lane++)
        if (query_beat[64 * lane + 63]) begin
          outstanding++;
          queries_taken++;
          addressed_taken[query_beat[64 * lane + 59 +: 3]]++;
        end
      query_offered = 1'b0;
    end
    if (!query_offered && (query_queue.size() > 0 || skewed_traffic)) begin
      if (query_queue.size() == 0)
        query_queue.push_back(skewed_beat(traffic));
      query_beat = query_queue.pop_front();
      query_offered = 1'b1;
    end
    // Random data while idle is drawn with blocking assignments, because Verilator may evaluate
    // a nonblocking right-hand side on the branch not taken.
    query_data = query_beat;
    if (!query_offered)
      for (int lane = 0; lane < 4; lane++)
        query_data[64 * lane +: 64] = traffic.next();
    q_tvalid <= query_offered;
    q_tdata <= query_data;

    // Loader
    if (ld_tvalid === 1'b1 && ld_tready === 1'b1) begin
      load_beats_accepted++;
      load_offered = 1'b0;
    end
    if (!load_offered && load_queue.size() > 0) begin
      if (load_queue[0].pause > 0)
        load_queue[0].pause--;
      else begin
        load_beat = load_queue.pop_front();
        load_offered = 1'b1;
      end
    end
    load_data = load_beat.data;
    load_last = load_beat.last;
    if (!load_offered) begin
      load_data = traffic.next();
      load_last = traffic.chance(50);
    end
    ld_tvalid <= load_offered;
    ld_tdata <= load_data;
    ld_tlast <= load_last;
  end

  // RING CLOCK SIDE
  always @(posedge ring_clk) begin
    bit [47:0] ring_data;
    ring_cycle++;

    // Responses, not judged in a ring reset, which drops the access in flight
    if (ring_out_valid === 1'b1 && ring_rst_n === 1'b1) begin
      if (!ring_outstanding)
        fail($sformatf("ring response %h with no request outstanding", ring_out_data));
      else begin
        bit [47:0] request;
        bit [47:0] response;
        request = ring_current.packet;
        response = ring_out_data;
        if (response[47] !== 1'b1 || response[46] !== request[46] || response[43:32] !== request[43:32])
          fail($sformatf("ring response %h does not match request %h", response, request));
        if (response[45:44] == 2'd3 || $isunknown(response))
          fail($sformatf("ring response %h has no defined status", response));
        if ((response[45:44] != RING_OK || request[46]) && response[31:0] != '0)
          fail($sformatf("ring response %h carries data it should not", response));
        ring_response_of[ring_current.id] = response;
        ring_outstanding = 1'b0;
      end
    end

    // Requests
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      if (ring_outstanding)
        fail("a second ring request was accepted while one is outstanding");
      ring_current = ring_offer;
      ring_outstanding = 1'b1;
      ring_offered = 1'b0;
      ring_accepts++;
    end
    if (!ring_offered && ring_queue.size() > 0) begin
      ring_offer = ring_queue.pop_front();
      ring_offered = 1'b1;
    end
    ring_in_valid <= ring_offered;
    ring_data = ring_offer.packet;
    if (!ring_offered)
      ring_data = 48'(ring_noise.next());
    ring_in_data <= ring_data;
  end

  always @(posedge ring_rst_n)
    if (ring_outstanding) begin
      ring_lost_of[ring_current.id] = 1'b1;
      ring_outstanding = 1'b0;
    end

  // WAITING
  // The test sequences move on at falling edges, so that a change they make always takes effect
  // at the next rising edge.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_mid_cycle();
    @(posedge clk);
    #(clk_period * (0.15 + 0.005 * real'(random.below(60))));
  endtask

  task automatic hold_reset(bit core);
    fork
      if (core)
        repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    join
    wait_mid_cycle();
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    hold_reset(1'b1);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    hold_reset(1'b0);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hold_reset(1'b1);
    rst_n = 1'b1;
    #(0.001 * real'(random.below(200)));
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    for (int count = 0; count < limit; count++) begin
      @(negedge clk);
      if (q_tready === 1'b1 && ld_tready === 1'b1 && ring_in_ready === 1'b1)
        return;
    end
    fail($sformatf("ready outputs not all high %0d cycles after reset", limit));
  endtask

  task automatic wait_queries_taken(int limit);
    for (int count = 0; count < limit; count++) begin
      @(negedge clk);
      if (query_queue.size() == 0 && !query_offered)
        return;
    end
    fail($sformatf("query beats not taken after %0d cycles", limit));
  endtask

  task automatic drain(int limit);
    skewed_traffic = 1'b0;
    wait_queries_taken(limit);
    for (int count = 0; count < limit && outstanding != 0; count++)
      @(negedge clk);
    if (outstanding != 0) begin
      int shown;
      shown = 0;
      foreach (tag_busy[tag])
        if (tag_busy[tag] && shown < 8) begin
          fail($sformatf("query %h got no result", tag_query[tag]));
          shown++;
        end
      fail($sformatf("%0d queries unanswered %0d cycles after traffic stopped", outstanding, limit));
    end
    wait_cycles(20);
  endtask

  // LOADS
  // A broadcast load takes about 2.5 cycles a beat under the loader credits.
  task automatic wait_load();
    int limit;
    limit = 8 * load_queue.size() + 2000;
    for (int count = 0; count < limit; count++) begin
      @(negedge clk);
      if (load_queue.size() == 0 && !load_offered) begin
        wait_cycles(40);
        return;
      end
    end
    fail($sformatf("load not accepted after %0d cycles, %0d beats left", limit, load_queue.size()));
  endtask

  task automatic load_image(wmr_shard shard, bit [5:0] tiles);
    load_beat_t beats [$];
    shard.add_image(beats, tiles, random);
    foreach (beats[index])
      load_queue.push_back(beats[index]);
    wait_load();
    foreach (tile_image[tile])
      if (tiles[tile])
        tile_image[tile] = shard;
  endtask

  task automatic load_update(wmr_shard shard, wmr_shard loaded, bit [5:0] tiles);
    load_beat_t beats [$];
    shard.add_update(beats, tiles, loaded, random);
    foreach (beats[index])
      load_queue.push_back(beats[index]);
    wait_load();
    foreach (tile_image[tile])
      if (tiles[tile])
        tile_image[tile] = shard;
  endtask

  task automatic load_pair_images();
    load_image(shard_a, 6'h3F);
    load_update(shard_b, shard_a, 6'h2A);
    for (int tile = 0; tile < TILES; tile++)
      expect_register(tile + 1, ADDRESS_STATUS, 32'h5);
  endtask

  // HELD TILES
  // The named tiles take a final header whose only data beat lies past the end of the zero-count
  // region, and the data beat is held back. Admission stops in those tiles until it arrives, and
  // their images stay as they are. A held tile keeps TILE_CREDITS queries in its input buffer and
  // the rest in its spine queue, so sending it TILE_CREDITS + QUEUE_DEPTH - f queries leaves the
  // dispatcher f free entries.
  task automatic hold_tiles(bit [5:0] tiles);
    load_beat_t beats [$];
    longint accepted;
    shard_a.add_packet(beats, tiles, REGION_ZEROS, 1'b1, 2047, 1, 0, random);
    held_data = beats[1];
    accepted = load_beats_accepted;
    load_queue.push_back(beats[0]);
    for (int count = 0; count < 200 && load_beats_accepted == accepted; count++)
      @(negedge clk);
    if (load_beats_accepted == accepted)
      fail("the header that holds the tiles was not accepted");
    held_tiles = tiles;
    wait_cycles(20);
  endtask

  task automatic release_tiles();
    longint accepted;
    accepted = load_beats_accepted;
    load_queue.push_back(held_data);
    for (int count = 0; count < 200 && load_beats_accepted == accepted; count++)
      @(negedge clk);
    held_tiles = '0;
    wait_load();
  endtask

  task automatic fill_tile(int tile, int count);
    while (count > 0) begin
      bit [255:0] beat;
      for (int lane = 0; lane < 4; lane++) begin
        beat[64 * lane +: 64] = count > 0 ? access_query(random, tile, 6'(1 << tile)) : empty_lane(random);
        count--;
      end
      query_queue.push_back(beat);
    end
  endtask

  // RING ACCESSES
  task automatic ring_access(input bit [47:0] request, output bit [47:0] response, output bit lost);
    int id;
    id = ring_next_id++;
    ring_queue.push_back('{id: id, packet: request});
    for (int count = 0; count < 400; count++) begin
      @(posedge ring_clk);
      #0.001;
      if (ring_response_of.exists(id)) begin
        response = ring_response_of[id];
        lost = 1'b0;
        return;
      end
      if (ring_lost_of.exists(id)) begin
        response = '0;
        lost = 1'b1;
        return;
      end
    end
    fail($sformatf("ring request %h got no response", request));
    response = '0;
    lost = 1'b1;
  endtask

  task automatic read_register(input int target, input int address, output bit [31:0] value);
    bit [47:0] response;
    bit lost;
    ring_access(ring_request(1'b0, target, address, 32'(random.next())), response, lost);
    if (lost || response[45:44] != RING_OK)
      fail($sformatf("ring read of target %0d address %02h gave %h", target, 8'(address), response));
    value = response[31:0];
  endtask

  task automatic expect_register(int target, int address, bit [31:0] expected);
    bit [31:0] value;
    read_register(target, address, value);
    if (value != expected)
      fail($sformatf("ring read of target %0d address %02h gave %h, expected %h", target, 8'(address), value, expected));
  endtask

  task automatic expect_write(int target, int address, bit [31:0] data, bit [1:0] status);
    bit [47:0] response;
    bit lost;
    ring_access(ring_request(1'b1, target, address, data), response, lost);
    if (lost || response[45:44] != status)
      fail($sformatf("ring write of %h to target %0d address %02h gave %h, expected status %0d",
                     data, target, 8'(address), response, status));
  endtask

  task automatic write_mirror(bit [2:0] bits);
    expect_write(0, ADDRESS_MIRROR, {29'(random.next()), bits}, RING_OK);
    mirror_now = bits;
  endtask

  // Every tile's ANSWERED against the results that the bench saw since the last check
  task automatic check_answered(string context_name);
    bit [31:0] values [TILES];
    longint surplus;
    for (int tile = 0; tile < TILES; tile++)
      read_register(tile + 1, ADDRESS_ANSWERED, values[tile]);
    surplus = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      longint extra;
      extra = longint'(values[tile]) - answered_known[tile];
      if (extra < 0 || extra > 0 && !open_tiles[tile])
        fail($sformatf("%s: tile %0d ANSWERED is %0d, the bench counts %0d answers from it",
                       context_name, tile, values[tile], answered_known[tile]));
      surplus += extra;
    end
    if (surplus != answered_open)
      fail($sformatf("%s: the tiles' ANSWERED exceed the answers known to the bench by %0d, not %0d",
                     context_name, surplus, answered_open));

    // The next check starts from the values read, so a miss is reported once
    for (int tile = 0; tile < TILES; tile++)
      answered_known[tile] = longint'(values[tile]);
    answered_open = 0;
    open_tiles = '0;
  endtask

  // DIRECTED CASES
  // A case sets the dispatcher's free counts of some tiles with held tiles, writes the MIRROR bits,
  // and offers one beat followed by a probe lane for an idle pair. The probe is answered only if
  // the beat ahead of it was accepted. After the release every lane must have been answered by the
  // tile that the pair choice gives it.
  typedef struct {
    string name;
    bit [2:0] mirror;
    int free [TILES];                     // QUEUE_DEPTH leaves a tile idle
    int lanes [4];
  } pair_case_t;

  int cases_run = 0;
  int cases_failed = 0;

  function automatic int probe_tile(bit [5:0] busy);
    for (int pair = 0; pair < 3; pair++)
      if (busy[2 * pair +: 2] == 2'b00)
        return 2 * pair;
    $fatal(1, "no idle pair for the probe");
    return 0;
  endfunction

  task automatic run_case(pair_case_t pair_case);
    bit [5:0] held;
    bit [5:0] touched;
    int destinations [4];
    bit accepted;
    bit [255:0] beat;
    bit [255:0] probe_beat;
    int probe;
    int probe_tag;
    bit probe_answered;
    int errors_before;
    errors_before = errors;
    if (outstanding != 0 || held_tiles != '0)
      $fatal(1, "case %s needs an idle engine", pair_case.name);

    // Free counts, with every pair disabled
    held = '0;
    touched = '0;
    foreach (pair_case.free[tile])
      if (pair_case.free[tile] < QUEUE_DEPTH)
        held[tile] = 1'b1;
    foreach (pair_case.lanes[lane])
      if (pair_case.lanes[lane] != NONE)
        touched[pair_case.lanes[lane] > 5 ? 0 : pair_case.lanes[lane]] = 1'b1;
    if (mirror_now != 3'd0)
      write_mirror(3'd0);
    if (held != '0) begin
      hold_tiles(held);
      for (int tile = 0; tile < TILES; tile++)
        if (held[tile])
          fill_tile(tile, TILE_CREDITS + QUEUE_DEPTH - pair_case.free[tile]);
      wait_queries_taken(400);
      wait_cycles(40);
    end
    if (mirror_now != pair_case.mirror)
      write_mirror(pair_case.mirror);

    // Beat and probe
    accepted = place_beat(pair_case.lanes, pair_case.free, pair_case.mirror, destinations);
    for (int lane = 0; lane < 4; lane++)
      if (pair_case.lanes[lane] == NONE)
        beat[64 * lane +: 64] = empty_lane(random);
      else
        beat[64 * lane +: 64] = access_query(random, pair_case.lanes[lane],
                                             accepted ? 6'(1 << destinations[lane])
                                                      : possible_tiles(pair_case.lanes[lane], pair_case.mirror));
    probe = probe_tile(held | touched);
    probe_beat = {empty_lane(random), empty_lane(random), empty_lane(random),
                  access_query(random, probe, possible_tiles(probe, pair_case.mirror))};
    probe_tag = int'(probe_beat[47:32]);
    query_queue.push_back(beat);
    query_queue.push_back(probe_beat);
    probe_answered = 1'b0;
    for (int count = 0; count < PROBE_CYCLES && !probe_answered; count++) begin
      @(negedge clk);
      probe_answered = tag_answered_cycle[probe_tag] >= 0;
    end
    if (accepted && !probe_answered)
      fail($sformatf("case %s: the beat was held, the probe lane for tile %0d behind it got no result in %0d cycles",
                     pair_case.name, probe, PROBE_CYCLES));
    if (!accepted && probe_answered)
      fail($sformatf("case %s: the beat was accepted, the probe lane for tile %0d behind it was answered",
                     pair_case.name, probe));

    // Release, answers and counters
    if (held != '0)
      release_tiles();
    drain(3000);
    check_answered(pair_case.name);
    cases_run++;
    if (errors != errors_before)
      cases_failed++;
    $display("case %s: MIRROR %b, free %0d,%0d,%0d,%0d,%0d,%0d, lanes %s, expected %s: %s", pair_case.name,
             pair_case.mirror, pair_case.free[0], pair_case.free[1], pair_case.free[2], pair_case.free[3],
             pair_case.free[4], pair_case.free[5], lane_text(pair_case.lanes), placement_text(destinations, accepted),
             errors == errors_before ? "PASS" : "FAIL");
  endtask

  function automatic pair_case_t make_case(string name, bit [2:0] mirror, int free [TILES], int lanes [4]);
    pair_case_t pair_case;
    pair_case.name = name;
    pair_case.mirror = mirror;
    pair_case.free = free;
    pair_case.lanes = lanes;
    return pair_case;
  endfunction

  task automatic run_cases(pair_case_t cases [$]);
    load_pair_images();
    if (broken_rule == "")
      check_rule_table();
    else
      $display("rule table: left out, the reference rule is broken on purpose (%s)", broken_rule);
    foreach (cases[index])
      run_case(cases[index]);
    $display("cases: %0d run, %0d failed", cases_run, cases_failed);
    finish_test();
  endtask

  // VERDICT
  task automatic finish_test();
    drain(20000);
    wait_ring_cycles(4);
    if (ring_outstanding || ring_queue.size() != 0)
      fail("ring requests left over at the end");
    $display("summary: %0d queries taken, %0d results, %0d load beats, %0d ring requests, %0d cycles",
             queries_taken, results_taken, load_beats_accepted, ring_accepts, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // TEST: TIE
  task automatic test_tie();
    pair_case_t cases [$];
    cases.push_back(make_case("tie idle", 3'b001, '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE}, '{1, NONE, NONE, NONE}));
    cases.push_back(make_case("tie idle even", 3'b001, '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE}, '{NONE, 0, NONE, NONE}));
    cases.push_back(make_case("tie held odd", 3'b001, '{5, 5, IDLE, IDLE, IDLE, IDLE}, '{1, NONE, NONE, NONE}));
    cases.push_back(make_case("tie held even", 3'b001, '{5, 5, IDLE, IDLE, IDLE, IDLE}, '{NONE, NONE, 0, NONE}));
    cases.push_back(make_case("tie pair 1", 3'b010, '{IDLE, IDLE, 3, 3, IDLE, IDLE}, '{3, NONE, 2, NONE}));
    cases.push_back(make_case("tie full", 3'b100, '{IDLE, IDLE, IDLE, IDLE, 0, 0}, '{NONE, NONE, NONE, 5}));
    cases.push_back(make_case("tie all pairs", 3'b111, '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, 1, 2, 3}));
    run_cases(cases);
  endtask

  // TEST: REDIRECT
  task automatic test_redirect();
    pair_case_t cases [$];
    cases.push_back(make_case("redirect full", 3'b001, '{0, 4, IDLE, IDLE, IDLE, IDLE}, '{0, 0, NONE, NONE}));
    cases.push_back(make_case("redirect odd", 3'b001, '{7, 1, IDLE, IDLE, IDLE, IDLE}, '{1, NONE, NONE, NONE}));
    cases.push_back(make_case("redirect pair 1", 3'b010, '{IDLE, IDLE, 2, 9, IDLE, IDLE}, '{NONE, 2, NONE, NONE}));
    cases.push_back(make_case("redirect pair 2", 3'b100, '{IDLE, IDLE, IDLE, IDLE, 10, 0}, '{5, NONE, NONE, 5}));
    cases.push_back(make_case("redirect to idle", 3'b111, '{IDLE, 12, IDLE, IDLE, IDLE, IDLE}, '{NONE, NONE, 1, NONE}));
    cases.push_back(make_case("redirect two pairs", 3'b011, '{1, 6, 8, 2, IDLE, IDLE}, '{0, 3, NONE, NONE}));
    run_cases(cases);
  endtask

  // TEST: LANES
  task automatic test_lanes();
    pair_case_t cases [$];
    cases.push_back(make_case("lanes example 1", 3'b001, '{5, 3, IDLE, IDLE, IDLE, IDLE}, '{1, 1, 1, 1}));
    cases.push_back(make_case("lanes example 2", 3'b001, '{2, 2, IDLE, IDLE, IDLE, IDLE}, '{0, 1, 0, 1}));
    cases.push_back(make_case("lanes example 3", 3'b001, '{0, 4, IDLE, IDLE, IDLE, IDLE}, '{0, 0, NONE, NONE}));
    cases.push_back(make_case("lanes example 4", 3'b001, '{3, 0, IDLE, IDLE, IDLE, IDLE}, '{6, 1, 1, 1}));
    cases.push_back(make_case("lanes example 5", 3'b001, '{2, 1, IDLE, IDLE, IDLE, IDLE}, '{0, 0, 1, NONE}));
    cases.push_back(make_case("lanes example 6", 3'b001, '{1, 1, IDLE, IDLE, IDLE, IDLE}, '{1, 0, 1, 0}));
    cases.push_back(make_case("lanes idle", 3'b001, '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE}, '{1, 1, 1, 1}));
    cases.push_back(make_case("lanes to the partner", 3'b001, '{2, 6, IDLE, IDLE, IDLE, IDLE}, '{0, 1, 0, 1}));
    cases.push_back(make_case("lanes gaps", 3'b001, '{4, 1, IDLE, IDLE, IDLE, IDLE}, '{1, NONE, 1, NONE}));
    cases.push_back(make_case("lanes tie over room", 3'b001, '{3, 3, IDLE, IDLE, IDLE, IDLE}, '{0, 0, 0, 0}));
    cases.push_back(make_case("lanes two pairs", 3'b110, '{IDLE, IDLE, 1, 5, 0, 2}, '{2, 3, 4, 5}));
    run_cases(cases);
  endtask

  // TEST: DISABLED PAIR
  task automatic test_disabled();
    pair_case_t cases [$];
    cases.push_back(make_case("disabled all clear", 3'b000, '{0, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, NONE, NONE, NONE}));
    cases.push_back(make_case("disabled pair 0 full", 3'b110, '{0, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, NONE, NONE, NONE}));
    cases.push_back(make_case("disabled pair 0 room", 3'b110, '{2, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, 0, NONE, NONE}));
    cases.push_back(make_case("disabled pair 0 odd", 3'b110, '{IDLE, 4, IDLE, IDLE, IDLE, IDLE}, '{1, 1, 1, 1}));
    cases.push_back(make_case("disabled pair 1", 3'b101, '{IDLE, IDLE, 1, IDLE, IDLE, IDLE}, '{2, 2, 2, NONE}));
    cases.push_back(make_case("disabled pair 2", 3'b011, '{IDLE, IDLE, IDLE, IDLE, IDLE, 0}, '{NONE, NONE, NONE, 5}));
    run_cases(cases);
  endtask

  // TEST: TILES 6 AND 7
  task automatic test_far_tiles();
    pair_case_t cases [$];
    cases.push_back(make_case("far tile 6", 3'b001, '{1, IDLE, IDLE, IDLE, IDLE, IDLE}, '{6, NONE, NONE, NONE}));
    cases.push_back(make_case("far tiles held", 3'b001, '{1, IDLE, IDLE, IDLE, IDLE, IDLE}, '{7, 7, NONE, NONE}));
    cases.push_back(make_case("far tile beside tile 0", 3'b001, '{2, 2, IDLE, IDLE, IDLE, IDLE}, '{6, 0, NONE, NONE}));
    cases.push_back(make_case("far tiles beside tile 1", 3'b001, '{3, 1, IDLE, IDLE, IDLE, IDLE}, '{7, 7, 1, NONE}));
    cases.push_back(make_case("far tiles idle", 3'b111, '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE}, '{6, 7, 6, 7}));
    run_cases(cases);
  endtask

  // TEST: RULE TABLE
  task automatic test_rule_table();
    check_rule_table();
    finish_test();
  endtask

  // TEST: MIRROR REGISTER
  task automatic test_mirror_register();
    bit [31:0] patterns [8] = '{32'h1, 32'h2, 32'h4, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    expect_register(0, ADDRESS_MIRROR, 32'h0);
    foreach (patterns[index]) begin
      expect_write(0, ADDRESS_MIRROR, patterns[index], RING_OK);
      expect_register(0, ADDRESS_MIRROR, patterns[index] & 32'h7);
    end

    // Other registers and targets leave it as it is
    expect_write(0, ADDRESS_MIRROR, 32'h6, RING_OK);
    expect_register(0, ADDRESS_ID, ENGINE_ID);
    expect_write(0, ADDRESS_ID, 32'h7, RING_OK);
    expect_write(0, 'h11, 32'h7, RING_OK);
    expect_write(0, 'h90, 32'h7, RING_OK);
    expect_register(0, 'h11, 32'h0);
    expect_register(0, 'h90, 32'h0);
    for (int target = 1; target <= TILES; target++) begin
      expect_write(target, ADDRESS_MIRROR, 32'h1, RING_OK);
      expect_register(target, ADDRESS_MIRROR, 32'h0);
    end
    expect_write(7, ADDRESS_MIRROR, 32'h1, RING_NO_TARGET);
    expect_write(15, ADDRESS_MIRROR, 32'h1, RING_NO_TARGET);
    expect_register(0, ADDRESS_MIRROR, 32'h6);
    expect_register(0, ADDRESS_ID, ENGINE_ID);
    expect_write(0, ADDRESS_MIRROR, 32'h0, RING_OK);
    expect_register(0, ADDRESS_MIRROR, 32'h0);
    $display("MIRROR register: %0d patterns written and read back %s", $size(patterns), errors == 0 ? "PASS" : "FAIL");
    finish_test();
  endtask

  // TEST: MIRROR RESET
  task automatic test_mirror_reset();
    bit [47:0] response;
    bit lost;
    int errors_before;
    pair_case_t held_case;
    pair_case_t redirect_case;

    // Core reset
    errors_before = errors;
    expect_write(0, ADDRESS_MIRROR, 32'h7, RING_OK);
    expect_register(0, ADDRESS_MIRROR, 32'h7);
    wait_mid_cycle();
    core_reset();
    wait_ring_cycles(12);
    expect_register(0, ADDRESS_MIRROR, 32'h0);
    $display("core reset: MIRROR written 111, read back after the reset %s", errors == errors_before ? "PASS" : "FAIL");

    // Ring reset
    errors_before = errors;
    expect_write(0, ADDRESS_MIRROR, 32'h5, RING_OK);
    wait_ring_cycles(3);
    ring_reset();
    wait_ring_cycles(4);
    expect_register(0, ADDRESS_MIRROR, 32'h5);
    $display("ring reset: MIRROR written 101, read back after the reset %s", errors == errors_before ? "PASS" : "FAIL");

    // A write answered CORE_RESET, then both resets
    errors_before = errors;
    rst_n = 1'b0;
    wait_ring_cycles(12);
    ring_access(ring_request(1'b1, 0, ADDRESS_MIRROR, 32'h3), response, lost);
    if (lost || response[45:44] != RING_CORE_RESET)
      fail($sformatf("MIRROR write during a core reset gave %h, expected CORE_RESET", response));
    wait_mid_cycle();
    rst_n = 1'b1;
    wait_ring_cycles(12);
    expect_register(0, ADDRESS_MIRROR, 32'h0);
    expect_write(0, ADDRESS_MIRROR, 32'h3, RING_OK);
    both_resets();
    wait_ready(200);
    wait_ring_cycles(12);
    expect_register(0, ADDRESS_MIRROR, 32'h0);
    $display("write in reset and both resets: MIRROR read back zero %s", errors == errors_before ? "PASS" : "FAIL");

    // Routing after a core reset, before and after MIRROR is written again
    load_pair_images();
    write_mirror(3'b001);
    wait_mid_cycle();
    core_reset();
    wait_ready(200);
    load_pair_images();
    held_case = make_case("after reset", 3'b000, '{0, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, NONE, NONE, NONE});
    run_case(held_case);
    redirect_case = make_case("after reset, written", 3'b001, '{0, IDLE, IDLE, IDLE, IDLE, IDLE}, '{0, NONE, NONE, NONE});
    run_case(redirect_case);
    finish_test();
  endtask

  // TEST: SKEWED WORKLOAD
  // Rank queries at full rate, most of them for the even tile of each pair, first with every pair
  // disabled and then with all enabled. Both tiles of a pair hold the same shard.
  localparam int SKEW_WARMUP = 500;
  localparam int SKEW_WINDOW = 2000;

  task automatic run_skewed_phase(input bit [2:0] mirror, input string label, output real rate);
    bit [31:0] answered_before [TILES];
    bit [31:0] answered_after [TILES];
    longint addressed_before [8];
    longint addressed [8];
    longint counted;
    write_mirror(mirror);
    for (int tile = 0; tile < TILES; tile++)
      read_register(tile + 1, ADDRESS_ANSWERED, answered_before[tile]);
    addressed_before = addressed_taken;
    skewed_traffic = 1'b1;
    wait_cycles(SKEW_WARMUP);
    counted = results_taken;
    wait_cycles(SKEW_WINDOW);
    rate = real'(results_taken - counted) / real'(SKEW_WINDOW);
    drain(20000);
    for (int tile = 0; tile < TILES; tile++)
      read_register(tile + 1, ADDRESS_ANSWERED, answered_after[tile]);
    foreach (addressed[tile])
      addressed[tile] = addressed_taken[tile] - addressed_before[tile];
    for (int pair = 0; pair < 3; pair++) begin
      longint even_answered;
      longint odd_answered;
      even_answered = longint'(answered_after[2 * pair] - answered_before[2 * pair]);
      odd_answered = longint'(answered_after[2 * pair + 1] - answered_before[2 * pair + 1]);
      $display("%s, pair %0d: %0d and %0d addressed, %0d and %0d answered", label, pair,
               addressed[2 * pair], addressed[2 * pair + 1], even_answered, odd_answered);
      if (even_answered + odd_answered != addressed[2 * pair] + addressed[2 * pair + 1])
        fail($sformatf("%s: pair %0d answered %0d queries, %0d were addressed to it", label, pair,
                       even_answered + odd_answered, addressed[2 * pair] + addressed[2 * pair + 1]));
      if (mirror[pair] == 1'b0 && odd_answered != addressed[2 * pair + 1])
        fail($sformatf("%s: tile %0d answered %0d queries with its pair disabled, %0d were addressed to it",
                       label, 2 * pair + 1, odd_answered, addressed[2 * pair + 1]));
      if (mirror[pair] == 1'b1 && odd_answered <= addressed[2 * pair + 1])
        fail($sformatf("%s: tile %0d answered %0d queries, no more than the %0d addressed to it, so none moved over",
                       label, 2 * pair + 1, odd_answered, addressed[2 * pair + 1]));
    end
  endtask

  // Writes under traffic may route a beat by the old or the new bits, so every answer may come
  // from either tile of its pair. Each query must still be answered exactly once.
  task automatic run_rewritten_phase();
    bit [2:0] patterns [6] = '{3'b101, 3'b010, 3'b000, 3'b111, 3'b011, 3'b100};
    bit [31:0] answered_before [TILES];
    bit [31:0] answered_after [TILES];
    longint addressed_before [8];
    int errors_before;
    errors_before = errors;
    for (int tile = 0; tile < TILES; tile++)
      read_register(tile + 1, ADDRESS_ANSWERED, answered_before[tile]);
    addressed_before = addressed_taken;
    mirror_now = 3'b111;
    skewed_traffic = 1'b1;
    foreach (patterns[index])
      expect_write(0, ADDRESS_MIRROR, {29'(random.next()), patterns[index]}, RING_OK);
    drain(20000);
    mirror_now = patterns[$size(patterns) - 1];
    for (int tile = 0; tile < TILES; tile++)
      read_register(tile + 1, ADDRESS_ANSWERED, answered_after[tile]);
    for (int pair = 0; pair < 3; pair++) begin
      longint answered;
      longint addressed;
      answered = longint'(answered_after[2 * pair] - answered_before[2 * pair])
                 + longint'(answered_after[2 * pair + 1] - answered_before[2 * pair + 1]);
      addressed = addressed_taken[2 * pair] - addressed_before[2 * pair]
                  + addressed_taken[2 * pair + 1] - addressed_before[2 * pair + 1];
      if (answered != addressed)
        fail($sformatf("MIRROR written under traffic: pair %0d answered %0d queries, %0d were addressed to it",
                       pair, answered, addressed));
    end
    $display("MIRROR written %0d times under traffic, every query answered once by its pair %s", $size(patterns),
             errors == errors_before ? "PASS" : "FAIL");
  endtask

  task automatic test_skewed();
    real rate_off;
    real rate_on;
    load_image(shard_a, 6'h3F);
    run_skewed_phase(3'b000, "mirror off", rate_off);
    run_skewed_phase(3'b111, "mirror on", rate_on);
    run_rewritten_phase();
    $display("FIGURE mirror_off_results_per_cycle %.3f", rate_off);
    $display("FIGURE mirror_on_results_per_cycle %.3f", rate_on);
    if (rate_on <= rate_off)
      fail($sformatf("the skewed workload gives %.3f results a cycle with mirroring, %.3f without", rate_on, rate_off));
    $display("skewed workload: %.3f results a cycle without mirroring, %.3f with it %s", rate_off, rate_on,
             errors == 0 ? "PASS" : "FAIL");
    finish_test();
  endtask

  // MAIN
  initial begin
    foreach (tag_busy[tag]) begin
      tag_busy[tag] = 1'b0;
      tag_answered_cycle[tag] = -1;
    end
    foreach (tile_image[tile])
      tile_image[tile] = null;
    foreach (answered_known[tile])
      answered_known[tile] = 0;
    foreach (addressed_taken[tile])
      addressed_taken[tile] = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    q_tvalid = 1'b0;
    q_tdata = '0;
    r_tready = 1'b0;
    ld_tvalid = 1'b0;
    ld_tdata = '0;
    ld_tlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("broken=%s", broken_rule));
    random = new(longint'(seed));
    traffic = new(longint'(seed) + 64'h1000);
    ring_noise = new(longint'(seed) + 64'h2000);
    ring_offset = 0.731 + 0.0137 * real'(random.below(600));
    $display("test %s, seed %0d, clk %.4f ns, ring_clk offset %.3f ns%s", test_name, seed, clk_period, ring_offset,
             broken_rule == "" ? "" : $sformatf(", reference rule broken on purpose: %s", broken_rule));

    fork
      run_clk();
      run_ring_clk();
      begin
        #(300000.0);
        $display("BENCH FAIL (watchdog: the %s run did not finish in time)", test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    shard_a = new("A");
    shard_a.fill_random(random);
    shard_a.build();
    void'(shard_a.check_image(random, 64));
    shard_b = new("A flipped");
    shard_b.copy_flipped(shard_a, 8'h01);
    shard_b.build();
    void'(shard_b.check_image(random, 32));

    // The design's assertions watch its state from the first edge, which holds unknown values until
    // both resets have reached every register.
    $assertoff(0);
    both_resets();
    $asserton(0);
    wait_ready(200);
    wait_ring_cycles(10);

    case (test_name)
      "tie": test_tie();
      "redirect": test_redirect();
      "lanes": test_lanes();
      "disabled": test_disabled();
      "far_tiles": test_far_tiles();
      "rule_table": test_rule_table();
      "mirror_register": test_mirror_register();
      "mirror_reset": test_mirror_reset();
      "skewed": test_skewed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
  end

endmodule
