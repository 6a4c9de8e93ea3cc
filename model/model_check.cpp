#include <cstdio>
#include <cstring>
#include <map>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "wmr_shard.h"
#include "wmr_tile_model.h"

namespace {

using wmr::TileInputs;
using wmr::TileModel;
using wmr::TileOutputs;

bool break_model = false;
int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& what) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", what.c_str());
  }
}

uint64_t query(bool access, int tile, int tag, int symbol, int position) {
  return uint64_t{1} << 63 | uint64_t{access} << 62 | uint64_t(tile & 7) << 59 | uint64_t(tag & 0xffff) << 32 |
         uint64_t(symbol & 0xff) << 24 | uint64_t(position & 0x7fff);
}

uint64_t result(bool access, int tile, int status, int tag, int symbol, int value) {
  return uint64_t{1} << 63 | uint64_t{access} << 62 | uint64_t(tile & 7) << 59 | uint64_t(status) << 48 |
         uint64_t(tag & 0xffff) << 32 | uint64_t(access ? 0 : symbol & 0xff) << 24 | uint64_t(value);
}

struct Trace {
  std::set<std::tuple<int, int, int>> grants;  // visible cycle, bank, context
  std::set<int> tq_credits;
  std::set<int> tl_credits;
  std::map<int, uint64_t> results;
  std::map<int, uint32_t> register_answers;
};

// Pins are given per cycle; the reset pin is low in cycles 0 to 2 in every example.
Trace run(const std::map<int, TileInputs>& pins, int cycles) {
  TileModel model(40, break_model);
  Trace trace;
  for (int cycle = 0; cycle < cycles; cycle++) {
    const TileOutputs& out = model.outputs();
    for (int bank = 0; bank < wmr::kBanks; bank++) {
      if ((out.grant_valid >> bank) & 1) {
        trace.grants.insert({cycle, bank, out.grant_context[bank]});
      }
    }
    if (out.tq_credit) {
      trace.tq_credits.insert(cycle);
    }
    if (out.tl_credit) {
      trace.tl_credits.insert(cycle);
    }
    if (out.tr_valid) {
      trace.results[cycle] = out.tr_data;
    }
    if (out.rg_ack) {
      trace.register_answers[cycle] = out.rg_rdata;
    }

    TileInputs in;
    auto found = pins.find(cycle);
    if (found != pins.end()) {
      in = found->second;
    }
    in.rst_n = cycle >= 3;
    model.clock(in);
  }
  return trace;
}

TileInputs query_pin(uint64_t data) {
  TileInputs in;
  in.tq_valid = true;
  in.tq_data = data;
  return in;
}

// EXAMPLE A: ADMISSION, LOAD BLOCKING, STEPS AND CONTENTION
//
// The empty final packet leaves the memories at zero, so a rank of symbol 0 keeps its
// position at every level and context j asks bank (word + level) mod 8. Grants below are
// worked by hand from the cycle rules and listed in the cycle in which the grant register
// shows them (arbitration cycle plus one).
void example_admission_and_contention() {
  std::map<int, TileInputs> pins;
  pins[4] = query_pin(query(false, 0, 0x0a, 5, 10));
  pins[6] = query_pin(query(false, 0, 0x0b, 0, 20000));
  pins[6].tl_valid = true;
  pins[6].tl_header = true;
  pins[6].tl_last = true;
  pins[6].tl_data = wmr::loader_header(1, 3, true, 0);
  pins[10] = query_pin(query(false, 0, 0xa0, 0, 0));
  pins[16] = query_pin(query(false, 0, 0xb0, 0, 64));
  pins[22] = query_pin(query(false, 0, 0xc0, 0, 128));
  pins[66] = query_pin(query(false, 0, 0xf0, 0, 64));
  for (int n = 0; n < 5; n++) {
    TileInputs& in = pins[130 + n];
    in.rg_valid = true;
    in.rg_write = n == 3;
    in.rg_addr = static_cast<uint8_t>(n < 4 ? (n == 3 ? 2 : n) : 0x7f);
    in.rg_wdata = 0xffffffff;
  }
  Trace trace = run(pins, 140);

  std::set<std::tuple<int, int, int>> grants;
  int context0[8] = {13, 19, 25, 31, 37, 43, 49, 55};
  int context1[8] = {20, 26, 32, 38, 44, 50, 56, 62};
  int context2[8] = {27, 33, 39, 45, 51, 57, 63, 69};
  int context0_again[8] = {70, 76, 82, 88, 94, 100, 106, 112};
  for (int level = 0; level < 8; level++) {
    grants.insert({context0[level] + 1, level, 0});
    grants.insert({context1[level] + 1, (1 + level) % 8, 1});
    grants.insert({context2[level] + 1, (2 + level) % 8, 2});
    grants.insert({context0_again[level] + 1, (1 + level) % 8, 0});
  }
  expect(trace.grants == grants, "example A grant trace");
  expect(trace.tq_credits == std::set<int>{7, 10, 13, 19, 25, 69}, "example A tq_credit cycles");
  expect(trace.tl_credits == std::set<int>{9}, "example A tl_credit cycles");

  std::map<int, uint64_t> results = {
      {9, result(false, 0, wmr::kStatusUnloaded, 0x0a, 5, 0)},
      {12, result(false, 0, wmr::kStatusPosition, 0x0b, 0, 0)},
      {63, result(false, 0, wmr::kStatusOk, 0xa0, 0, 0)},
      {70, result(false, 0, wmr::kStatusOk, 0xb0, 0, 64)},
      {77, result(false, 0, wmr::kStatusOk, 0xc0, 0, 128)},
      {120, result(false, 0, wmr::kStatusOk, 0xf0, 0, 64)},
  };
  expect(trace.results == results, "example A results and their cycles");

  std::map<int, uint32_t> answers = {{132, 5}, {133, 6}, {134, 32}, {135, 0}, {136, 0}};
  expect(trace.register_answers == answers, "example A register answers");
}

// EXAMPLE B: RESULT CREDITS AND THE RESULT POINTER
//
// Eighteen error queries use up the sixteen result credits. Contexts 0 and 1 then wait in
// DONE with the result pointer at 2, and single credits release them in pointer order.
void example_result_credits() {
  std::map<int, TileInputs> pins;
  pins[4].tl_valid = true;
  pins[4].tl_header = true;
  pins[4].tl_last = true;
  pins[4].tl_data = wmr::loader_header(1, 3, true, 0);
  for (int n = 0; n < 18; n++) {
    pins[20 + n] = query_pin(query(true, 0, n, 0, 20000));
  }
  pins[45].tr_credit = true;
  pins[48] = query_pin(query(true, 0, 18, 0, 20000));
  pins[55].tr_credit = true;
  pins[60].tr_credit = true;
  Trace trace = run(pins, 80);

  std::map<int, uint64_t> results;
  for (int n = 0; n < 16; n++) {
    results[25 + n] = result(true, 0, wmr::kStatusPosition, n, 0, 0);
  }
  results[49] = result(true, 0, wmr::kStatusPosition, 16, 0, 0);
  results[59] = result(true, 0, wmr::kStatusPosition, 17, 0, 0);
  results[64] = result(true, 0, wmr::kStatusPosition, 18, 0, 0);
  expect(trace.results == results, "example B results and their cycles");

  std::set<int> credits;
  for (int n = 0; n < 18; n++) {
    credits.insert(23 + n);
  }
  credits.insert(51);
  expect(trace.tq_credits == credits, "example B tq_credit cycles");
  expect(trace.grants.empty(), "example B no grants");
}

// EXAMPLE C: RANDOM SHARD AGAINST COUNTED ANSWERS
//
// A random shard is loaded packet by packet, then random queries run under the input and
// result credits of the top, with a reset and a reload of a second shard in the middle.
void example_random_shard(uint32_t seed) {
  std::mt19937_64 random(seed);
  TileModel model(40, break_model);

  auto make_shard = [&random]() {
    std::vector<uint8_t> symbols(wmr::kShardSymbols);
    for (uint8_t& symbol : symbols) {
      symbol = static_cast<uint8_t>(random() & 0xff);
    }
    return wmr::build_shard(symbols);
  };

  long long grants = 0;
  long long busy_cycles = 0;
  int wrong_values = 0;
  int wrong_status = 0;
  int duplicates = 0;
  int lost = 0;
  int answered = 0;

  for (int round = 0; round < 2; round++) {
    wmr::Shard shard = make_shard();
    std::vector<wmr::LoaderBeat> beats = wmr::loader_packets(shard, 1);
    std::map<int, uint64_t> outstanding;
    int query_credits = wmr::kInputBufferDepth;
    int load_credits = wmr::kLoadBufferDepth;
    std::vector<int> credit_returns;
    size_t beat = 0;
    bool header_next = true;
    int tag = 0;
    int cycle = 0;
    int queries_sent = 0;

    for (; cycle < 60000; cycle++) {
      bool in_reset = round == 0 && cycle >= 4000 && cycle < 4020;
      bool reset_settling = round == 0 && cycle >= 4000 && cycle < 4022;
      const TileOutputs& out = model.outputs();
      grants += __builtin_popcount(out.grant_valid);
      if (beat == beats.size() && queries_sent > 0) {
        busy_cycles++;
      }
      if (out.tq_credit) {
        query_credits++;
      }
      if (out.tl_credit) {
        load_credits++;
      }
      if (out.tr_valid && !reset_settling) {
        answered++;
        credit_returns.push_back(cycle + 1 + static_cast<int>(random() % 4));
        int result_tag = static_cast<int>((out.tr_data >> 32) & 0xffff);
        auto found = outstanding.find(result_tag);
        if (found == outstanding.end()) {
          duplicates++;
        } else {
          uint64_t q = found->second;
          outstanding.erase(found);
          bool access = (q >> 62) & 1;
          int tile = static_cast<int>((q >> 59) & 7);
          int symbol = static_cast<int>((q >> 24) & 0xff);
          int position = static_cast<int>(q & 0x7fff);
          int status = wmr::kStatusOk;
          if (tile > 5) {
            status = wmr::kStatusTile;
          } else if (position > (access ? 16383 : 16384)) {
            status = wmr::kStatusPosition;
          }
          uint32_t value = 0;
          if (status == wmr::kStatusOk) {
            value = access ? wmr::symbol_at(shard, position) : wmr::count_rank(shard, symbol, position);
          }
          if (out.tr_data != result(access, tile, status, result_tag, symbol, static_cast<int>(value))) {
            if (((out.tr_data >> 48) & 7) != static_cast<uint64_t>(status)) {
              wrong_status++;
            } else {
              wrong_values++;
            }
          }
        }
      }

      TileInputs in;
      in.rst_n = !in_reset && cycle >= 3;
      if (!in.rst_n) {
        query_credits = wmr::kInputBufferDepth;
        load_credits = wmr::kLoadBufferDepth;
        credit_returns.clear();
        outstanding.clear();
        beat = 0;
        header_next = true;
        model.clock(in);
        continue;
      }

      for (size_t n = 0; n < credit_returns.size(); n++) {
        if (credit_returns[n] <= cycle) {
          in.tr_credit = true;
          credit_returns.erase(credit_returns.begin() + static_cast<long>(n));
          break;
        }
      }
      if (cycle >= 8 && beat < beats.size() && load_credits > 0) {
        in.tl_valid = true;
        in.tl_data = beats[beat].data;
        in.tl_last = beats[beat].last;
        in.tl_header = header_next;
        header_next = beats[beat].last;
        load_credits--;
        beat++;
      }
      bool queries_open = beat == beats.size() && cycle >= 130;
      if (queries_open && queries_sent < 6000 && query_credits > 0 && model.loaded()) {
        bool access = random() & 1;
        int tile = random() % 50 == 0 ? 6 + static_cast<int>(random() & 1) : 0;
        int position = static_cast<int>(random() % (access ? 16384 : 16385));
        if (random() % 50 == 0) {
          position = 16384 + static_cast<int>(random() % 16384);
        }
        uint64_t q = query(access, tile, tag, static_cast<int>(random() & 0xff), position);
        in.tq_valid = true;
        in.tq_data = q;
        outstanding[tag] = q;
        tag = (tag + 1) & 0xffff;
        query_credits--;
        queries_sent++;
      }
      model.clock(in);
      if (queries_sent == 6000 && outstanding.empty()) {
        break;
      }
    }
    lost += static_cast<int>(outstanding.size());
    expect(cycle < 60000, "example C round " + std::to_string(round) + " finishes");
  }

  expect(wrong_values == 0, "example C values match counted answers (" + std::to_string(wrong_values) + " wrong)");
  expect(wrong_status == 0, "example C status matches (" + std::to_string(wrong_status) + " wrong)");
  expect(duplicates == 0 && lost == 0, "example C one result per query");
  expect(model.faults().empty(), "example C no buffer overflow");
  std::printf("example C: %d results, %lld grants, %.2f grants a cycle while queries ran\n", answered, grants,
              busy_cycles > 0 ? static_cast<double>(grants) / static_cast<double>(busy_cycles) : 0.0);
}

}  // namespace

int main(int argc, char** argv) {
  uint32_t seed = 1;
  for (int n = 1; n < argc; n++) {
    if (std::strcmp(argv[n], "--break-model") == 0) {
      break_model = true;
    } else if (std::strcmp(argv[n], "--seed") == 0 && n + 1 < argc) {
      seed = static_cast<uint32_t>(std::strtoul(argv[++n], nullptr, 0));
    } else {
      std::printf("usage: %s [--seed N] [--break-model]\n", argv[0]);
      return 2;
    }
  }

  example_admission_and_contention();
  example_result_credits();
  example_random_shard(seed);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
