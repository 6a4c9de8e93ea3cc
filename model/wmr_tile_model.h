#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace wmr {

constexpr int kBanks = 8;
constexpr int kLevels = 8;
constexpr int kRows = 256;
constexpr int kInputBufferDepth = 8;
constexpr int kLoadBufferDepth = 4;
constexpr int kResultCredits = 16;

// STATUS CODES
constexpr int kStatusOk = 0;
constexpr int kStatusPosition = 1;
constexpr int kStatusTile = 2;
constexpr int kStatusUnloaded = 3;

// TILE REGISTERS
constexpr uint8_t kRegisterStatus = 0x00;
constexpr uint8_t kRegisterAnswered = 0x01;
constexpr uint8_t kRegisterSteps = 0x02;

struct TileInputs {
  bool rst_n = false;
  bool tq_valid = false;
  uint64_t tq_data = 0;
  bool tl_valid = false;
  uint64_t tl_data = 0;
  bool tl_last = false;
  bool tl_header = false;
  bool tr_credit = false;
  bool rg_valid = false;
  bool rg_write = false;
  uint8_t rg_addr = 0;
  uint32_t rg_wdata = 0;
};

struct TileOutputs {
  uint8_t grant_valid = 0;
  std::array<uint8_t, kBanks> grant_context{};
  bool tq_credit = false;
  bool tr_valid = false;
  uint64_t tr_data = 0;
  bool tl_credit = false;
  bool rg_ack = false;
  uint32_t rg_rdata = 0;
};

enum class ContextState : uint8_t { Idle, Request, Step, Done };

class TileModel {
 public:
  // A fixed-priority model (pointers held at 0) breaks the round-robin rule on purpose,
  // so that a comparison can be shown to fail.
  explicit TileModel(int contexts = 40, bool fixed_priority = false);

  // Register outputs in the current cycle.
  const TileOutputs& outputs() const { return outputs_; }

  // Clock edge at the end of the current cycle, with the pins as they were in it.
  void clock(const TileInputs& in);

  int contexts() const { return contexts_; }
  ContextState state(int context) const { return context_[context].state; }
  bool loaded() const { return loaded_; }
  bool loading() const { return packet_open_; }
  uint32_t answered() const { return answered_; }
  uint32_t steps() const { return steps_; }

  // Arbitrations with more than one request, and those among them that the pointer decided
  // (the winner was not the lowest requesting context).
  long long contended() const { return contended_; }
  long long pointer_decided() const { return pointer_decided_; }

  // Set when a buffer is pushed while full, which the top's credits must prevent.
  const std::vector<std::string>& faults() const { return faults_; }

 private:
  struct Query {
    uint64_t data = 0;
  };

  struct LoadBeat {
    uint64_t data = 0;
    bool last = false;
    bool header = false;
  };

  struct Context {
    ContextState state = ContextState::Idle;
    int request_bank = -1;  // one-hot request register as an index
    bool access = false;
    uint8_t tile = 0;
    uint16_t tag = 0;
    uint8_t symbol = 0;
    uint16_t position = 0;
    uint8_t level = 0;
    uint8_t status = kStatusOk;
    uint8_t access_bits = 0;
  };

  struct StepSlot {
    bool valid = false;
    int context = 0;
    uint16_t next_position = 0;  // known from stage P on
    bool bit = false;
  };

  struct ResultSlot {
    bool valid = false;
    Context fields;
  };

  void reset();
  bool all_idle() const;
  int admission_context() const;
  int arbitrate(int bank);
  int result_pick() const;
  StepSlot read_bank(int bank, StepSlot slot) const;
  void load_beat(const LoadBeat& beat);
  void write_data(uint64_t data);
  uint64_t result_word(const ResultSlot& slot) const;
  uint32_t register_read(uint8_t address) const;

  int contexts_;
  bool fixed_priority_;
  std::vector<std::string> faults_;

  // EDGE REGISTERS
  bool reset_q_ = false;
  TileInputs pins_q_;
  TileOutputs outputs_;

  // BUFFERS
  std::deque<Query> input_buffer_;
  std::deque<LoadBeat> load_buffer_;

  // CONTEXTS AND ARBITERS
  std::vector<Context> context_;
  std::array<int, kBanks> pointer_{};

  // BANK PIPELINES (stages M, P, A, R; the grant register is stage X)
  std::array<std::array<StepSlot, kBanks>, 4> stage_{};

  // BANK MEMORIES
  std::array<std::array<uint64_t, kRows>, kBanks> bit_memory_{};
  std::array<std::array<uint32_t, kRows>, kBanks> count_memory_{};
  std::array<std::array<uint16_t, kLevels>, kBanks> zeros_{};

  // RESULT PORT
  std::array<uint16_t, 256> start_{};
  int result_pointer_ = 0;
  int result_credits_ = kResultCredits;
  ResultSlot result_stage_;

  // LOADER
  bool packet_open_ = false;
  int region_ = 0;
  bool final_ = false;
  int address_ = 0;
  bool loaded_ = false;

  // REGISTER PORT
  uint32_t answered_ = 0;
  uint32_t steps_ = 0;

  // STATISTICS
  long long contended_ = 0;
  long long pointer_decided_ = 0;
};

}  // namespace wmr
