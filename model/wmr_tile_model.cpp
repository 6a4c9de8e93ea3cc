#include "wmr_tile_model.h"

namespace wmr {

namespace {

int word_of(int position) {
  int word = position >> 6;
  return word > kRows - 1 ? kRows - 1 : word;
}

int bank_of(int position, int level) {
  return (word_of(position) + level) % kBanks;
}

uint64_t field(uint64_t word, int low, int width) {
  return (word >> low) & ((uint64_t{1} << width) - 1);
}

}  // namespace

TileModel::TileModel(int contexts, bool fixed_priority)
    : contexts_(contexts), fixed_priority_(fixed_priority), context_(contexts) {
  reset();
}

void TileModel::reset() {
  pins_q_ = TileInputs{};
  outputs_.grant_valid = 0;
  outputs_.tq_credit = false;
  outputs_.tr_valid = false;
  outputs_.tl_credit = false;
  outputs_.rg_ack = false;
  outputs_.rg_rdata = 0;
  input_buffer_.clear();
  load_buffer_.clear();
  for (Context& context : context_) {
    context.state = ContextState::Idle;
    context.request_bank = -1;
  }
  pointer_.fill(0);
  for (auto& stage : stage_) {
    for (StepSlot& slot : stage) {
      slot.valid = false;
    }
  }
  result_pointer_ = 0;
  result_credits_ = kResultCredits;
  result_stage_.valid = false;
  packet_open_ = false;
  loaded_ = false;
  answered_ = 0;
  steps_ = 0;
}

bool TileModel::all_idle() const {
  for (const Context& context : context_) {
    if (context.state != ContextState::Idle) {
      return false;
    }
  }
  return true;
}

int TileModel::admission_context() const {
  for (int i = 0; i < contexts_; i++) {
    if (context_[i].state == ContextState::Idle) {
      return i;
    }
  }
  return -1;
}

int TileModel::arbitrate(int bank) {
  int winner = -1;
  int lowest = -1;
  int requests = 0;
  for (int n = 0; n < contexts_; n++) {
    int i = (pointer_[bank] + n) % contexts_;
    if (context_[i].request_bank == bank) {
      winner = winner < 0 ? i : winner;
      lowest = lowest < 0 || i < lowest ? i : lowest;
      requests++;
    }
  }
  contended_ += requests > 1 ? 1 : 0;
  pointer_decided_ += requests > 1 && winner != lowest ? 1 : 0;
  return winner;
}

int TileModel::result_pick() const {
  if (result_credits_ == 0) {
    return -1;
  }
  for (int n = 0; n < contexts_; n++) {
    int i = (result_pointer_ + n) % contexts_;
    if (context_[i].state == ContextState::Done) {
      return i;
    }
  }
  return -1;
}

TileModel::StepSlot TileModel::read_bank(int bank, StepSlot slot) const {
  if (!slot.valid) {
    return slot;
  }
  const Context& context = context_[slot.context];
  int level = context.level;
  int word = word_of(context.position);
  int offset = context.position - 64 * word;
  int row = (level << 5) | (word >> 3);
  uint64_t bits = bit_memory_[bank][row];
  uint64_t mask = offset == 64 ? ~uint64_t{0} : (uint64_t{1} << offset) - 1;
  int ones = (count_memory_[bank][row] & 0x3fff) + __builtin_popcountll(bits & mask);

  bool bit = context.access ? ((bits >> (offset & 63)) & 1) != 0 : ((context.symbol >> (7 - level)) & 1) != 0;
  int next = bit ? zeros_[bank][level] + ones : context.position - ones;
  slot.next_position = static_cast<uint16_t>(next & 0x7fff);
  slot.bit = bit;
  return slot;
}

void TileModel::write_data(uint64_t data) {
  int address = address_;
  switch (region_) {
    case 0:
      if (address < 2048) {
        int level = address >> 8;
        int word = address & 255;
        bit_memory_[(word + level) % kBanks][(level << 5) | (word >> 3)] = data;
      }
      break;
    case 1:
      if (address < 512) {
        for (int k = 0; k < 4; k++) {
          int entry = 4 * address + k;
          int level = entry >> 8;
          int word = entry & 255;
          count_memory_[(word + level) % kBanks][(level << 5) | (word >> 3)] =
              static_cast<uint32_t>(field(data, 16 * k, 14));
        }
      }
      break;
    case 2:
      if (address < 2) {
        for (int k = 0; k < 4; k++) {
          for (int bank = 0; bank < kBanks; bank++) {
            zeros_[bank][4 * address + k] = static_cast<uint16_t>(field(data, 16 * k, 15));
          }
        }
      }
      break;
    default:
      if (address < 64) {
        for (int k = 0; k < 4; k++) {
          start_[4 * address + k] = static_cast<uint16_t>(field(data, 16 * k, 15));
        }
      }
      break;
  }
}

// The tile does not know its own index, so it takes every header that reaches it and leaves the
// mask to the top. A data beat outside a packet cannot come from the loader, and is dropped.
void TileModel::load_beat(const LoadBeat& beat) {
  if (beat.header) {
    region_ = static_cast<int>(field(beat.data, 56, 2));
    final_ = field(beat.data, 55, 1) != 0;
    address_ = static_cast<int>(field(beat.data, 0, 11));
    loaded_ = beat.last && final_;
    packet_open_ = !beat.last;
    return;
  }
  if (!packet_open_) {
    return;
  }
  write_data(beat.data);
  address_++;
  if (beat.last) {
    packet_open_ = false;
    loaded_ = final_;
  }
}

uint64_t TileModel::result_word(const ResultSlot& slot) const {
  const Context& fields = slot.fields;
  uint64_t value = 0;
  if (fields.status == kStatusOk) {
    value = fields.access ? fields.access_bits : ((fields.position - start_[fields.symbol]) & 0x7fff);
  }
  uint64_t word = uint64_t{1} << 63;
  word |= uint64_t{fields.access} << 62;
  word |= uint64_t{fields.tile} << 59;
  word |= uint64_t{fields.status} << 48;
  word |= uint64_t{fields.tag} << 32;
  word |= fields.access ? 0 : uint64_t{fields.symbol} << 24;
  word |= value;
  return word;
}

uint32_t TileModel::register_read(uint8_t address) const {
  switch (address) {
    case kRegisterStatus:
      return uint32_t{loaded_} | uint32_t{packet_open_} << 1 | uint32_t{all_idle()} << 2;
    case kRegisterAnswered:
      return answered_;
    case kRegisterSteps:
      return steps_;
    default:
      return 0;
  }
}

void TileModel::clock(const TileInputs& in) {
  // rst_n is registered at the tile edge like every other input, so the state clears at the
  // second edge after the pin falls.
  if (!reset_q_) {
    reset();
    reset_q_ = in.rst_n;
    return;
  }

  // REGISTER READ
  uint32_t register_data = pins_q_.rg_valid && !pins_q_.rg_write ? register_read(pins_q_.rg_addr) : 0;

  // START TABLE LOOKUP
  uint64_t result_data = result_stage_.valid ? result_word(result_stage_) : outputs_.tr_data;

  // ADMISSION
  bool loaded = loaded_;
  bool load_blocked = packet_open_ || (!load_buffer_.empty() && load_buffer_.front().header);
  int admitted = -1;
  if (!input_buffer_.empty() && !load_blocked) {
    admitted = admission_context();
  }

  // ARBITRATION
  std::array<int, kBanks> winner{};
  for (int bank = 0; bank < kBanks; bank++) {
    winner[bank] = arbitrate(bank);
  }

  // RESULT PORT
  int picked = result_pick();

  // LOAD PATH
  bool consumed = false;
  if (!load_buffer_.empty() && (!load_buffer_.front().header || all_idle())) {
    load_beat(load_buffer_.front());
    load_buffer_.pop_front();
    consumed = true;
  }

  // STEP RETURN
  for (int bank = 0; bank < kBanks; bank++) {
    const StepSlot& slot = stage_[3][bank];
    if (!slot.valid) {
      continue;
    }
    Context& context = context_[slot.context];
    context.position = slot.next_position;
    context.access_bits = static_cast<uint8_t>(context.access_bits << 1 | uint8_t{slot.bit});
    if (context.level == kLevels - 1) {
      context.state = ContextState::Done;
    } else {
      context.level++;
      context.state = ContextState::Request;
      context.request_bank = bank_of(context.position, context.level);
    }
  }

  // STEP PIPELINE
  stage_[3] = stage_[2];
  stage_[2] = stage_[1];
  for (int bank = 0; bank < kBanks; bank++) {
    stage_[1][bank] = read_bank(bank, stage_[0][bank]);
    stage_[0][bank].valid = ((outputs_.grant_valid >> bank) & 1) != 0;
    stage_[0][bank].context = outputs_.grant_context[bank];
  }

  // GRANT REGISTERS
  uint8_t grant_valid = 0;
  for (int bank = 0; bank < kBanks; bank++) {
    int i = winner[bank];
    if (i < 0) {
      continue;
    }
    grant_valid |= static_cast<uint8_t>(1u << bank);
    outputs_.grant_context[bank] = static_cast<uint8_t>(i);
    pointer_[bank] = fixed_priority_ ? 0 : (i + 1) % contexts_;
    context_[i].request_bank = -1;
    context_[i].state = ContextState::Step;
    steps_++;
  }
  outputs_.grant_valid = grant_valid;

  // RESULT PIPELINE
  if (outputs_.tr_valid) {
    answered_++;
  }
  outputs_.tr_valid = result_stage_.valid;
  outputs_.tr_data = result_data;
  result_stage_.valid = picked >= 0;
  if (picked >= 0) {
    result_stage_.fields = context_[picked];
    context_[picked].state = ContextState::Idle;
    result_pointer_ = (picked + 1) % contexts_;
  }
  result_credits_ += (pins_q_.tr_credit ? 1 : 0) - (picked >= 0 ? 1 : 0);

  // CONTEXT WRITE ON ADMISSION
  if (admitted >= 0) {
    uint64_t query = input_buffer_.front().data;
    input_buffer_.pop_front();
    Context& context = context_[admitted];
    context.access = field(query, 62, 1) != 0;
    context.tile = static_cast<uint8_t>(field(query, 59, 3));
    context.tag = static_cast<uint16_t>(field(query, 32, 16));
    context.symbol = static_cast<uint8_t>(field(query, 24, 8));
    context.position = static_cast<uint16_t>(field(query, 0, 15));
    context.level = 0;
    context.access_bits = 0;
    int limit = context.access ? 16383 : 16384;
    if (context.tile > 5) {
      context.status = kStatusTile;
    } else if (!loaded) {
      context.status = kStatusUnloaded;
    } else if (context.position > limit) {
      context.status = kStatusPosition;
    } else {
      context.status = kStatusOk;
    }
    if (context.status == kStatusOk) {
      context.state = ContextState::Request;
      context.request_bank = bank_of(context.position, 0);
    } else {
      context.state = ContextState::Done;
    }
  }

  // REGISTER PORT
  outputs_.rg_ack = pins_q_.rg_valid;
  outputs_.rg_rdata = register_data;

  // CREDITS
  outputs_.tq_credit = admitted >= 0;
  outputs_.tl_credit = consumed;

  // BUFFER WRITES
  if (pins_q_.tq_valid) {
    if (static_cast<int>(input_buffer_.size()) == kInputBufferDepth) {
      faults_.push_back("query pushed into a full input buffer");
    } else {
      input_buffer_.push_back(Query{pins_q_.tq_data});
    }
  }
  if (pins_q_.tl_valid) {
    if (static_cast<int>(load_buffer_.size()) == kLoadBufferDepth) {
      faults_.push_back("load beat pushed into a full load buffer");
    } else {
      load_buffer_.push_back(LoadBeat{pins_q_.tl_data, pins_q_.tl_last, pins_q_.tl_header});
    }
  }

  // EDGE REGISTERS
  pins_q_ = in;
  reset_q_ = in.rst_n;
}

}  // namespace wmr
