#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vwmr_engine.h"
#include "verilated.h"
#include "verilated_vpi.h"
#include "vpi_user.h"
#include "wmr_shard.h"
#include "wmr_tile_model.h"

namespace {

constexpr int kTiles = 6;
constexpr uint64_t kClockPeriod = 900;     // ps, close to the 0.9009 ns core clock
constexpr uint64_t kRingHalfPeriod = 5000;  // ps
constexpr uint64_t kRingPhase = 1337;       // ps
constexpr int kResetCycles = 120;           // above 16 core and 8 ring cycles
constexpr int kPhaseLimit = 40000;          // cycles, for a load that stops moving

struct Options {
  uint32_t seed = 1;
  bool break_model = false;
  int traffic_cycles = 3000;
  int report_limit = 20;
};

// SIGNAL ACCESS

class Signal {
 public:
  Signal() = default;

  explicit Signal(const std::string& name) : name_(name) {
    handle_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
    if (handle_ == nullptr) {
      std::printf("ERROR signal %s not found in the simulation\n", name.c_str());
      std::exit(2);
    }
    width_ = vpi_get(vpiSize, handle_);
    if (width_ > 64) {
      std::printf("ERROR signal %s is %d bits wide\n", name.c_str(), width_);
      std::exit(2);
    }
  }

  uint64_t read() const {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle_, &value);
    uint64_t bits = value.value.vector[0].aval;
    if (width_ > 32) {
      bits |= uint64_t{value.value.vector[1].aval} << 32;
    }
    return bits;
  }

 private:
  std::string name_;
  vpiHandle handle_ = nullptr;
  int width_ = 0;
};

struct TileSignals {
  Signal rst_n, tq_valid, tq_data, tl_valid, tl_data, tl_last, tl_header, tr_credit;
  Signal rg_valid, rg_write, rg_addr, rg_wdata;
  Signal tq_credit, tr_valid, tr_data, tl_credit, rg_ack, rg_rdata;
  Signal grant_valid, grant_context;

  explicit TileSignals(int tile) {
    std::string scope = "TOP.wmr_engine.u_tile" + std::to_string(tile) + ".";
    rst_n = Signal(scope + "rst_n");
    tq_valid = Signal(scope + "tq_valid");
    tq_data = Signal(scope + "tq_data");
    tl_valid = Signal(scope + "tl_valid");
    tl_data = Signal(scope + "tl_data");
    tl_last = Signal(scope + "tl_last");
    tl_header = Signal(scope + "tl_header");
    tr_credit = Signal(scope + "tr_credit");
    rg_valid = Signal(scope + "rg_valid");
    rg_write = Signal(scope + "rg_write");
    rg_addr = Signal(scope + "rg_addr");
    rg_wdata = Signal(scope + "rg_wdata");
    tq_credit = Signal(scope + "tq_credit");
    tr_valid = Signal(scope + "tr_valid");
    tr_data = Signal(scope + "tr_data");
    tl_credit = Signal(scope + "tl_credit");
    rg_ack = Signal(scope + "rg_ack");
    rg_rdata = Signal(scope + "rg_rdata");
    grant_valid = Signal(scope + "u_hub.grant_valid");
    grant_context = Signal(scope + "u_hub.grant_context");
  }

  wmr::TileInputs inputs() const {
    wmr::TileInputs in;
    in.rst_n = rst_n.read() != 0;
    in.tq_valid = tq_valid.read() != 0;
    in.tq_data = tq_data.read();
    in.tl_valid = tl_valid.read() != 0;
    in.tl_data = tl_data.read();
    in.tl_last = tl_last.read() != 0;
    in.tl_header = tl_header.read() != 0;
    in.tr_credit = tr_credit.read() != 0;
    in.rg_valid = rg_valid.read() != 0;
    in.rg_write = rg_write.read() != 0;
    in.rg_addr = static_cast<uint8_t>(rg_addr.read());
    in.rg_wdata = static_cast<uint32_t>(rg_wdata.read());
    return in;
  }

  wmr::TileOutputs outputs() const {
    wmr::TileOutputs out;
    out.grant_valid = static_cast<uint8_t>(grant_valid.read());
    uint64_t contexts = grant_context.read();
    for (int bank = 0; bank < wmr::kBanks; bank++) {
      out.grant_context[bank] = static_cast<uint8_t>((contexts >> (6 * bank)) & 63);
    }
    out.tq_credit = tq_credit.read() != 0;
    out.tr_valid = tr_valid.read() != 0;
    out.tr_data = tr_data.read();
    out.tl_credit = tl_credit.read() != 0;
    out.rg_ack = rg_ack.read() != 0;
    out.rg_rdata = static_cast<uint32_t>(rg_rdata.read());
    return out;
  }
};

// WORKLOAD

uint64_t query_lane(std::mt19937_64& random, uint16_t tag) {
  bool access = random() & 1;
  int tile = static_cast<int>(random() % kTiles);
  if (random() % 100 == 0) {
    tile = 6 + static_cast<int>(random() & 1);
  }
  int position = static_cast<int>(random() % (access ? 16384 : 16385));
  if (random() % 100 == 0) {
    position = 16384 + static_cast<int>(random() % 16384);
  }
  int symbol = static_cast<int>(random() & 0xff);
  return uint64_t{1} << 63 | uint64_t{access} << 62 | uint64_t(tile) << 59 | uint64_t{tag} << 32 |
         uint64_t(symbol) << 24 | uint64_t(position);
}

wmr::Shard random_shard(std::mt19937_64& random) {
  std::vector<uint8_t> symbols(wmr::kShardSymbols);
  for (uint8_t& symbol : symbols) {
    symbol = static_cast<uint8_t>(random() & 0xff);
  }
  return wmr::build_shard(symbols);
}

enum class Phase { Reset, FirstLoad, Traffic, SecondLoad, TrafficAfterLoad, CoreReset, Reload, LastTraffic, Drain };

const char* phase_name(Phase phase) {
  switch (phase) {
    case Phase::Reset: return "reset";
    case Phase::FirstLoad: return "first load";
    case Phase::Traffic: return "traffic";
    case Phase::SecondLoad: return "second load";
    case Phase::TrafficAfterLoad: return "traffic after load";
    case Phase::CoreReset: return "core reset";
    case Phase::Reload: return "reload";
    case Phase::LastTraffic: return "last traffic";
    default: return "drain";
  }
}

// COMPARISON

struct Tally {
  long long passed = 0;
  long long failed = 0;
  long long grants = 0;
  long long results = 0;
  long long traffic_grants = 0;
};

std::string compare(const wmr::TileOutputs& rtl, const wmr::TileOutputs& model, long long* grants) {
  std::string text;
  char line[200];
  for (int bank = 0; bank < wmr::kBanks; bank++) {
    bool rtl_valid = (rtl.grant_valid >> bank) & 1;
    bool model_valid = (model.grant_valid >> bank) & 1;
    if (model_valid) {
      (*grants)++;
    }
    if (rtl_valid != model_valid) {
      std::snprintf(line, sizeof line, " bank %d grant %s in RTL, %s in model", bank,
                    rtl_valid ? std::to_string(rtl.grant_context[bank]).c_str() : "none",
                    model_valid ? std::to_string(model.grant_context[bank]).c_str() : "none");
      text += line;
    } else if (rtl_valid && rtl.grant_context[bank] != model.grant_context[bank]) {
      std::snprintf(line, sizeof line, " bank %d grant %d in RTL, %d in model", bank, rtl.grant_context[bank],
                    model.grant_context[bank]);
      text += line;
    }
  }
  auto flag = [&](const char* name, bool rtl_value, bool model_value) {
    if (rtl_value != model_value) {
      std::snprintf(line, sizeof line, " %s %d in RTL, %d in model", name, rtl_value, model_value);
      text += line;
    }
  };
  flag("tq_credit", rtl.tq_credit, model.tq_credit);
  flag("tl_credit", rtl.tl_credit, model.tl_credit);
  flag("tr_valid", rtl.tr_valid, model.tr_valid);
  flag("rg_ack", rtl.rg_ack, model.rg_ack);
  if (rtl.tr_valid && model.tr_valid && rtl.tr_data != model.tr_data) {
    std::snprintf(line, sizeof line, " tr_data %016" PRIx64 " in RTL, %016" PRIx64 " in model", rtl.tr_data,
                  model.tr_data);
    text += line;
  }
  if (rtl.rg_ack && model.rg_ack && rtl.rg_rdata != model.rg_rdata) {
    std::snprintf(line, sizeof line, " rg_rdata %08x in RTL, %08x in model", rtl.rg_rdata, model.rg_rdata);
    text += line;
  }
  return text;
}

Options parse(int argc, char** argv) {
  Options options;
  for (int n = 1; n < argc; n++) {
    std::string word = argv[n];
    if (word == "--break-model") {
      options.break_model = true;
    } else if (word == "--seed" && n + 1 < argc) {
      options.seed = static_cast<uint32_t>(std::strtoul(argv[++n], nullptr, 0));
    } else if (word == "--traffic" && n + 1 < argc) {
      options.traffic_cycles = std::atoi(argv[++n]);
    } else if (word == "--report" && n + 1 < argc) {
      options.report_limit = std::atoi(argv[++n]);
    } else if (word[0] == '+') {
      continue;
    } else {
      std::printf("usage: %s [--seed N] [--traffic CYCLES] [--report N] [--break-model]\n", argv[0]);
      std::exit(2);
    }
  }
  return options;
}

}  // namespace

int main(int argc, char** argv) {
  Options options = parse(argc, argv);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto engine = std::make_unique<Vwmr_engine>(context.get());
  std::mt19937_64 random(options.seed);

  // PIN DEFAULTS
  engine->clk = 0;
  engine->ring_clk = 0;
  engine->rst_n = 0;
  engine->ring_rst_n = 0;
  engine->q_tvalid = 0;
  engine->r_tready = 0;
  engine->ld_tvalid = 0;
  engine->ld_tlast = 0;
  engine->ld_tdata = 0;
  engine->ring_in_valid = 0;
  engine->ring_in_data = 0;
  engine->scan_en = 0;
  engine->test_mode = 0;
  engine->scan_in = 0;
  engine->eval();

  std::vector<TileSignals> tiles;
  std::vector<wmr::TileModel> models;
  for (int tile = 0; tile < kTiles; tile++) {
    tiles.emplace_back(tile);
    models.emplace_back(40, options.break_model);
  }

  std::vector<Tally> tally(kTiles);
  std::vector<bool> comparing(kTiles, false);
  std::vector<bool> reset_seen(kTiles, false);
  int reported = 0;

  // SOURCES
  Phase phase = Phase::Reset;
  int phase_start = 0;
  std::deque<wmr::LoaderBeat> load;
  bool query_pending = false;
  std::vector<uint64_t> query_beat(4, 0);
  uint16_t tag = 0;
  int stall_left = 0;
  long long lanes_sent = 0;
  long long results_seen = 0;
  long long traffic_cycles = 0;

  uint64_t time = 0;
  uint64_t next_ring_edge = kRingPhase;
  auto advance = [&](uint64_t until) {
    while (next_ring_edge < until) {
      context->time(next_ring_edge);
      engine->ring_clk = !engine->ring_clk;
      engine->eval();
      next_ring_edge += kRingHalfPeriod;
    }
    time = until;
    context->time(time);
  };

  auto start_load = [&](uint8_t mask) {
    wmr::Shard shard = random_shard(random);
    std::vector<wmr::LoaderBeat> beats = wmr::loader_packets(shard, mask);
    load.assign(beats.begin(), beats.end());
  };

  int cycle = 0;
  bool stuck = false;
  for (; phase != Phase::Drain || cycle - phase_start < 2000; cycle++) {
    int age = cycle - phase_start;
    if (age > kPhaseLimit) {
      std::printf("FAULT %s did not end within %d cycles\n", phase_name(phase), kPhaseLimit);
      stuck = true;
      break;
    }

    // PHASES
    Phase next = phase;
    switch (phase) {
      case Phase::Reset:
        if (age == kResetCycles) {
          next = Phase::FirstLoad;
        }
        break;
      case Phase::FirstLoad:
        if (age == 10) {
          start_load(0x3f);
        }
        if (age > 10 && load.empty()) {
          next = Phase::Traffic;
        }
        break;
      case Phase::Traffic:
        if (age == options.traffic_cycles) {
          start_load(0x15);
          next = Phase::SecondLoad;
        }
        break;
      case Phase::SecondLoad:
        if (load.empty()) {
          next = Phase::TrafficAfterLoad;
        }
        break;
      case Phase::TrafficAfterLoad:
        if (age == options.traffic_cycles) {
          next = Phase::CoreReset;
        }
        break;
      case Phase::CoreReset:
        if (age == 0) {
          load.clear();
          query_pending = false;
        }
        if (age == kResetCycles) {
          start_load(0x3f);
          next = Phase::Reload;
        }
        break;
      case Phase::Reload:
        if (load.empty()) {
          next = Phase::LastTraffic;
        }
        break;
      case Phase::LastTraffic:
        if (age == options.traffic_cycles) {
          next = Phase::Drain;
        }
        break;
      default:
        break;
    }
    if (next != phase) {
      phase = next;
      phase_start = cycle;
      std::printf("cycle %d: %s\n", cycle, phase_name(phase));
    }

    bool core_reset = phase == Phase::Reset || phase == Phase::CoreReset;
    bool queries_on = phase == Phase::Traffic || phase == Phase::SecondLoad || phase == Phase::TrafficAfterLoad ||
                      phase == Phase::Reload || phase == Phase::LastTraffic;

    // DRIVE PINS IN THE LOW PHASE
    advance(time + kClockPeriod / 4);
    engine->rst_n = !core_reset;
    engine->ring_rst_n = phase != Phase::Reset;
    if (!query_pending && queries_on && random() % 20 != 0) {
      for (int lane = 0; lane < 4; lane++) {
        query_beat[lane] = random() % 8 != 0 ? query_lane(random, tag++) : 0;
      }
      query_pending = true;
    }
    engine->q_tvalid = query_pending;
    for (int lane = 0; lane < 4; lane++) {
      engine->q_tdata[2 * lane] = static_cast<uint32_t>(query_beat[lane]);
      engine->q_tdata[2 * lane + 1] = static_cast<uint32_t>(query_beat[lane] >> 32);
    }
    engine->ld_tvalid = !load.empty() && random() % 10 != 0;
    engine->ld_tdata = load.empty() ? 0 : load.front().data;
    engine->ld_tlast = !load.empty() && load.front().last;
    if (stall_left > 0) {
      stall_left--;
      engine->r_tready = 0;
    } else if (phase != Phase::Drain && random() % 1000 == 0) {
      stall_left = 40 + static_cast<int>(random() % 80);
      engine->r_tready = 0;
    } else {
      engine->r_tready = phase == Phase::Drain || random() % 10 != 0;
    }
    engine->eval();

    // COMPARE AND STEP THE MODELS
    bool steady = phase == Phase::Traffic || phase == Phase::TrafficAfterLoad || phase == Phase::LastTraffic;
    traffic_cycles += steady ? 1 : 0;
    for (int tile = 0; tile < kTiles; tile++) {
      wmr::TileInputs in = tiles[tile].inputs();
      if (!in.rst_n) {
        reset_seen[tile] = true;
      } else if (reset_seen[tile]) {
        comparing[tile] = true;
      }
      if (comparing[tile]) {
        wmr::TileOutputs rtl = tiles[tile].outputs();
        std::string difference = compare(rtl, models[tile].outputs(), &tally[tile].grants);
        if (difference.empty()) {
          tally[tile].passed++;
        } else {
          tally[tile].failed++;
          if (reported < options.report_limit) {
            std::printf("MISMATCH cycle %d tile %d (%s):%s\n", cycle, tile, phase_name(phase), difference.c_str());
            reported++;
          }
        }
        tally[tile].results += rtl.tr_valid ? 1 : 0;
        if (steady) {
          tally[tile].traffic_grants += __builtin_popcount(rtl.grant_valid);
        }
      }
      models[tile].clock(in);
    }

    // HANDSHAKES AT THE EDGE
    bool query_fire = engine->q_tvalid && engine->q_tready;
    bool load_fire = engine->ld_tvalid && engine->ld_tready;
    if (engine->r_tvalid && engine->r_tready) {
      for (int lane = 0; lane < 4; lane++) {
        results_seen += (engine->r_tdata[2 * lane + 1] >> 31) & 1;
      }
    }
    advance(time + kClockPeriod / 4);
    engine->clk = 1;
    engine->eval();
    advance(time + kClockPeriod / 2);
    engine->clk = 0;
    engine->eval();
    if (query_fire) {
      for (uint64_t lane : query_beat) {
        lanes_sent += lane >> 63;
      }
      query_pending = false;
    }
    if (load_fire) {
      load.pop_front();
    }
  }

  // SUMMARY
  long long passed = 0;
  long long failed = 0;
  for (int tile = 0; tile < kTiles; tile++) {
    std::printf("tile %d: %lld cycles compared, %lld grants compared, %lld results, %lld mismatching cycles\n", tile,
                tally[tile].passed + tally[tile].failed, tally[tile].grants, tally[tile].results, tally[tile].failed);
    std::printf("tile %d: %.2f grants a cycle in traffic, %lld contended arbitrations, %lld decided by the pointer\n",
                tile, traffic_cycles > 0 ? static_cast<double>(tally[tile].traffic_grants) / traffic_cycles : 0.0,
                models[tile].contended(), models[tile].pointer_decided());
    for (const std::string& fault : models[tile].faults()) {
      std::printf("FAULT tile %d: %s\n", tile, fault.c_str());
      failed++;
    }
    for (int i = 0; i < models[tile].contexts(); i++) {
      if (models[tile].state(i) != wmr::ContextState::Idle) {
        std::printf("FAULT tile %d: context %d still busy after the drain\n", tile, i);
        failed++;
        break;
      }
    }
    if (tally[tile].grants == 0) {
      std::printf("FAULT tile %d: no grant was compared\n", tile);
      failed++;
    }
    passed += tally[tile].passed;
    failed += tally[tile].failed;
  }
  std::printf("%d cycles, %lld query lanes sent, %lld results received\n", cycle, lanes_sent, results_seen);
  std::printf("one comparison is one tile in one cycle, with its eight grants and its outputs\n");
  std::printf("every FAULT line above counts as one more failure\n");
  failed += stuck ? 1 : 0;
  std::printf("%lld passed, %lld failed\n", passed, failed);
  engine->final();
  return failed == 0 ? 0 : 1;
}
