#include "wmr_shard.h"

namespace wmr {

namespace {

uint64_t pack_fields(const uint16_t* values, int count) {
  uint64_t word = 0;
  for (int k = 0; k < count; k++) {
    word |= uint64_t{values[k]} << (16 * k);
  }
  return word;
}

int bit_reversed(int symbol) {
  int reversed = 0;
  for (int bit = 0; bit < 8; bit++) {
    reversed |= ((symbol >> bit) & 1) << (7 - bit);
  }
  return reversed;
}

}  // namespace

Shard build_shard(const std::vector<uint8_t>& symbols) {
  Shard shard;
  shard.symbols = symbols;
  std::vector<uint8_t> order = symbols;

  // LEVELS
  for (int level = 0; level < 8; level++) {
    std::vector<uint8_t> zeros_first;
    std::vector<uint8_t> ones_last;
    for (int j = 0; j < kShardSymbols; j++) {
      int bit = (order[j] >> (7 - level)) & 1;
      if (bit) {
        shard.bit_words[level][j >> 6] |= uint64_t{1} << (j & 63);
        ones_last.push_back(order[j]);
      } else {
        zeros_first.push_back(order[j]);
      }
    }
    shard.zeros[level] = static_cast<uint16_t>(zeros_first.size());

    int ones = 0;
    for (int word = 0; word < kWordsPerLevel; word++) {
      shard.count_before[level][word] = static_cast<uint16_t>(ones);
      ones += __builtin_popcountll(shard.bit_words[level][word]);
    }

    order = zeros_first;
    order.insert(order.end(), ones_last.begin(), ones_last.end());
  }

  // START TABLE
  std::array<int, 256> histogram{};
  for (uint8_t symbol : symbols) {
    histogram[symbol]++;
  }
  for (int c = 0; c < 256; c++) {
    int before = 0;
    for (int s = 0; s < 256; s++) {
      if (bit_reversed(s) < bit_reversed(c)) {
        before += histogram[s];
      }
    }
    shard.start[c] = static_cast<uint16_t>(before);
  }
  return shard;
}

uint32_t count_rank(const Shard& shard, int symbol, int position) {
  uint32_t count = 0;
  for (int j = 0; j < position; j++) {
    count += shard.symbols[j] == symbol ? 1 : 0;
  }
  return count;
}

uint8_t symbol_at(const Shard& shard, int position) {
  return shard.symbols[position];
}

uint64_t loader_header(uint8_t mask, int region, bool final, int first_address) {
  return uint64_t{mask & 0x3fu} << 58 | uint64_t(region & 3) << 56 | uint64_t{final} << 55 |
         uint64_t(first_address & 0x7ff);
}

// The order exercises an empty packet, a beat past the end of a region and a region split in two.
std::vector<LoaderBeat> loader_packets(const Shard& shard, uint8_t mask) {
  std::vector<LoaderBeat> beats;

  // EMPTY PACKET
  beats.push_back({loader_header(mask, 3, false, 0), true});

  // ZERO COUNTS AND ONE SPARE BEAT
  beats.push_back({loader_header(mask, 2, false, 0), false});
  for (int address = 0; address < 3; address++) {
    uint64_t data = address < 2 ? pack_fields(&shard.zeros[4 * address], 4) : ~uint64_t{0};
    beats.push_back({data, address == 2});
  }

  // BIT WORDS IN TWO PACKETS
  for (int half = 0; half < 2; half++) {
    beats.push_back({loader_header(mask, 0, false, 1024 * half), false});
    for (int address = 1024 * half; address < 1024 * (half + 1); address++) {
      beats.push_back({shard.bit_words[address >> 8][address & 255], address == 1024 * half + 1023});
    }
  }

  // RUNNING COUNTS
  beats.push_back({loader_header(mask, 1, false, 0), false});
  for (int address = 0; address < 512; address++) {
    uint16_t values[4];
    for (int k = 0; k < 4; k++) {
      int entry = 4 * address + k;
      values[k] = shard.count_before[entry >> 8][entry & 255];
    }
    beats.push_back({pack_fields(values, 4), address == 511});
  }

  // START TABLE
  beats.push_back({loader_header(mask, 3, true, 0), false});
  for (int address = 0; address < 64; address++) {
    beats.push_back({pack_fields(&shard.start[4 * address], 4), address == 63});
  }
  return beats;
}

}  // namespace wmr
