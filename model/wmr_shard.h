#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace wmr {

constexpr int kShardSymbols = 16384;
constexpr int kWordsPerLevel = 256;

struct Shard {
  std::vector<uint8_t> symbols;
  std::array<std::array<uint64_t, kWordsPerLevel>, 8> bit_words{};
  std::array<std::array<uint16_t, kWordsPerLevel>, 8> count_before{};
  std::array<uint16_t, 8> zeros{};
  std::array<uint16_t, 256> start{};
};

struct LoaderBeat {
  uint64_t data = 0;
  bool last = false;
};

Shard build_shard(const std::vector<uint8_t>& symbols);

// Answers counted directly from the symbols.
uint32_t count_rank(const Shard& shard, int symbol, int position);
uint8_t symbol_at(const Shard& shard, int position);

uint64_t loader_header(uint8_t mask, int region, bool final, int first_address);

// Every region of the image as loader packets for the tiles in mask, final on the last.
std::vector<LoaderBeat> loader_packets(const Shard& shard, uint8_t mask);

}  // namespace wmr
