// Slice smoke test: initialization, DATA flits from four dies, reduced
// flits, acknowledgements, credits and busy, with the slice clock gated as
// the top gates it.

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "Vrcn_slice.h"
#include "fp_reference.h"
#include "verilated.h"

namespace {

const int kSlots = 128;
const int kSliceCredits = 4;
const int kMergeCredits = 2;
const int kElements = 16;

struct Flit {
  bool init = false;
  int slot = 0;
  int window_log2 = 0;
  int gen = 0;
  int die = 0;
  int mask = 0xF;
  int oct = 0;
  int coll = 0;
  int chunk = 0;
  uint16_t data[kElements] = {};
};

struct Ack {
  bool complete;
  bool dup;
  bool gen;
};

struct Reduced {
  int oct;
  int coll;
  int chunk;
  uint16_t data[kElements];
};

// What the slice must do, flit by flit, in the order it takes them.
class Model {
 public:
  Model() {
    for (int slot = 0; slot < kSlots; slot++) {
      arrival_[slot] = 0;
      generation_[slot] = 0;
    }
  }

  void take(const Flit& flit) {
    if (flit.init) {
      for (int slot = flit.slot; slot < flit.slot + (1 << flit.window_log2); slot++) {
        arrival_[slot] = 0;
        generation_[slot] = 0;
      }
      return;
    }
    int slot = flit.slot;
    Ack ack = {false, false, false};
    if (flit.gen != generation_[slot]) {
      ack.gen = true;
    } else if (arrival_[slot] & (1 << flit.die)) {
      ack.dup = true;
    } else {
      bool first = arrival_[slot] == 0;
      for (int element = 0; element < kElements; element++) {
        uint32_t value = fp_reference::widen(flit.data[element]);
        sum_[slot][element] = first ? value : fp_reference::add(sum_[slot][element], value);
      }
      arrival_[slot] |= 1 << flit.die;
      if (arrival_[slot] == flit.mask) {
        ack.complete = true;
        arrival_[slot] = 0;
        generation_[slot] = (generation_[slot] + 1) & 3;
        Reduced reduced;
        reduced.oct = flit.oct;
        reduced.coll = flit.coll;
        reduced.chunk = flit.chunk;
        for (int element = 0; element < kElements; element++) {
          reduced.data[element] = fp_reference::round_bf16(sum_[slot][element]);
        }
        reduced_.push_back(reduced);
      }
    }
    acks_.push_back(ack);
  }

  int generation(int slot) const { return generation_[slot]; }
  std::deque<Ack>& acks() { return acks_; }
  std::deque<Reduced>& reduced() { return reduced_; }

 private:
  int arrival_[kSlots];
  int generation_[kSlots];
  uint32_t sum_[kSlots][kElements] = {};
  std::deque<Ack> acks_;
  std::deque<Reduced> reduced_;
};

class Bench {
 public:
  Bench(VerilatedContext* context, unsigned seed)
      : slice_(std::make_unique<Vrcn_slice>(context)), rng_(seed) {}

  // One clock cycle of the top. The slice sees the edge at its end only if
  // the registered gate enable lets it through.
  void cycle() {
    Flit sent;
    bool sending = false;
    if (next_send_ && !pending_.empty() && credits_ > 0) {
      sent = pending_.front();
      pending_.pop_front();
      credits_--;
      sending = true;
      model_.take(sent);
    }
    drive(sending, sent);
    slice_->red_credit = next_red_credit_;
    slice_->rst_n = reset_ ? 0 : 1;
    slice_->scan_en = 0;
    slice_->scan_in = 0;
    slice_->eval();

    bool edge = reset_ || sending || last_sending_ || last_busy_ || next_red_credit_ || last_reset_;
    observe(edge);

    last_sending_ = sending;
    last_busy_ = slice_->busy;
    last_reset_ = reset_;
    if (edge) {
      slice_->clk = 1;
      slice_->eval();
      slice_->clk = 0;
      slice_->eval();
      edges_++;
    }
    plan_merge();
    cycles_++;
  }

  void reset(int length) {
    reset_ = true;
    for (int i = 0; i < length; i++) {
      cycle();
    }
    reset_ = false;
    credits_ = kSliceCredits;
    merge_held_ = 0;
  }

  void send(const Flit& flit) { pending_.push_back(flit); }
  void set_send_rate(int percent) { send_percent_ = percent; }
  void hold_merge(bool hold) { merge_blocked_ = hold; }

  void run(int count) {
    for (int i = 0; i < count; i++) {
      next_send_ = static_cast<int>(rng_() % 100) < send_percent_;
      cycle();
    }
  }

  // Run until every flit has left and the slice has stopped its clock.
  bool drain(int limit) {
    for (int i = 0; i < limit; i++) {
      next_send_ = true;
      cycle();
      if (pending_.empty() && idle_cycles_ > 4 && merge_queue_.empty() && !next_red_credit_) {
        return true;
      }
    }
    return false;
  }

  Model& model() { return model_; }
  int errors() const { return errors_; }
  long cycles() const { return cycles_; }
  long edges() const { return edges_; }
  int credits() const { return credits_; }
  int merge_held() const { return merge_held_; }
  long reduced_seen() const { return reduced_seen_; }
  long acks_seen() const { return acks_seen_; }
  std::mt19937& rng() { return rng_; }

  void error(const char* what) {
    errors_++;
    if (errors_ <= 20) {
      std::printf("ERROR cycle %ld: %s\n", cycles_, what);
    }
  }

 private:
  void drive(bool valid, const Flit& flit) {
    slice_->xin_valid = valid;
    slice_->xin_init = flit.init;
    slice_->xin_slot = flit.slot;
    slice_->xin_window_log2 = flit.window_log2;
    slice_->xin_gen = flit.gen;
    slice_->xin_die = flit.die;
    slice_->xin_mask = flit.mask;
    slice_->xin_oct = flit.oct;
    slice_->xin_coll = flit.coll;
    slice_->xin_chunk = flit.chunk;
    for (int word = 0; word < 8; word++) {
      slice_->xin_data[word] = static_cast<uint32_t>(flit.data[2 * word]) |
                               (static_cast<uint32_t>(flit.data[2 * word + 1]) << 16);
    }
  }

  void observe(bool edge) {
    if (reset_) {
      return;
    }
    bool pulse = slice_->xin_credit || slice_->red_valid || slice_->ack_valid;
    if (pulse && !edge) {
      error("an output pulse is high while the gate enable holds the slice clock");
    }
    idle_cycles_ = (pulse || slice_->busy || !pending_.empty()) ? 0 : idle_cycles_ + 1;

    if (slice_->xin_credit) {
      credits_++;
      if (credits_ > kSliceCredits) {
        error("more slice input credits returned than taken");
      }
    }

    if (slice_->ack_valid) {
      acks_seen_++;
      if (model_.acks().empty()) {
        error("acknowledgement without a DATA flit");
      } else {
        Ack expect = model_.acks().front();
        model_.acks().pop_front();
        if (slice_->ack_complete != expect.complete || slice_->err_dup != expect.dup ||
            slice_->err_gen != expect.gen) {
          char text[160];
          std::snprintf(text, sizeof text, "ack complete/dup/gen %d%d%d, expected %d%d%d",
                        slice_->ack_complete, slice_->err_dup, slice_->err_gen, expect.complete,
                        expect.dup, expect.gen);
          error(text);
        }
      }
    } else if (slice_->ack_complete || slice_->err_dup || slice_->err_gen) {
      error("ack flags without ack_valid");
    }

    if (slice_->red_valid) {
      reduced_seen_++;
      merge_held_++;
      if (merge_held_ > kMergeCredits) {
        error("reduced flit sent without a merge credit");
      }
      merge_queue_.push_back(cycles_);
      if (model_.reduced().empty()) {
        error("reduced flit that no slot completed");
      } else {
        Reduced expect = model_.reduced().front();
        model_.reduced().pop_front();
        if (slice_->red_oct != expect.oct || slice_->red_coll != expect.coll ||
            slice_->red_chunk != expect.chunk) {
          error("reduced flit header differs");
        }
        for (int element = 0; element < kElements; element++) {
          uint32_t word = slice_->red_data[element / 2];
          uint16_t value = static_cast<uint16_t>(word >> (16 * (element % 2)));
          if (value != expect.data[element]) {
            char text[160];
            std::snprintf(text, sizeof text, "chunk %d element %d is %04x, expected %04x",
                          expect.chunk, element, value, expect.data[element]);
            error(text);
          }
        }
      }
    }
  }

  // The merge takes a flit from its queue a few cycles after it arrives
  // and returns the credit, unless it is held.
  void plan_merge() {
    next_red_credit_ = false;
    if (!merge_blocked_ && !merge_queue_.empty() && cycles_ >= merge_queue_.front() + 2 &&
        rng_() % 2 == 0) {
      merge_queue_.pop_front();
      merge_held_--;
      next_red_credit_ = true;
    }
  }

  std::unique_ptr<Vrcn_slice> slice_;
  std::mt19937 rng_;
  Model model_;
  std::deque<Flit> pending_;
  std::deque<long> merge_queue_;
  int credits_ = 0;
  int merge_held_ = 0;
  int send_percent_ = 100;
  bool next_send_ = true;
  bool next_red_credit_ = false;
  bool merge_blocked_ = false;
  bool reset_ = false;
  bool last_reset_ = false;
  bool last_sending_ = false;
  bool last_busy_ = false;
  int idle_cycles_ = 0;
  int errors_ = 0;
  long cycles_ = 0;
  long edges_ = 0;
  long reduced_seen_ = 0;
  long acks_seen_ = 0;
};

uint16_t random_value(std::mt19937& rng, bool specials) {
  if (specials) {
    switch (rng() % 10) {
      case 0: return 0x0001;
      case 1: return 0x8040;
      case 2: return 0x7F80;
      case 3: return 0xFF80;
      case 4: return 0x7FA5;
      case 5: return 0x8000;
      default: break;
    }
  }
  uint16_t exponent = static_cast<uint16_t>(120 + rng() % 16);
  return static_cast<uint16_t>(((rng() & 1) << 15) | (exponent << 7) | (rng() & 0x7F));
}

Flit data_flit(Bench& bench, int slot, int die, int chunk, bool specials) {
  Flit flit;
  flit.slot = slot;
  flit.die = die;
  flit.mask = 0xF;
  flit.oct = 5;
  flit.coll = 0x3C;
  flit.chunk = chunk;
  for (int element = 0; element < kElements; element++) {
    flit.data[element] = random_value(bench.rng(), specials);
  }
  return flit;
}

// Generations are read from the model when the flit is built, so flits of
// one chunk are built together and queued before the next chunk.
void queue_chunk(Bench& bench, Model& shadow, int slot, int chunk, bool specials) {
  int order[4] = {0, 1, 2, 3};
  std::shuffle(order, order + 4, bench.rng());
  for (int die : order) {
    Flit flit = data_flit(bench, slot, die, chunk, specials);
    flit.gen = shadow.generation(slot);
    shadow.take(flit);
    bench.send(flit);
  }
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) {
    std::sscanf(argv[i], "+seed=%u", &seed);
  }
  Bench bench(context.get(), seed);
  Model shadow;

  std::printf("reset\n");
  bench.reset(8);

  // Open slots 0 to 15.
  Flit init;
  init.init = true;
  init.slot = 0;
  init.window_log2 = 4;
  bench.send(init);
  shadow.take(init);

  // Four dies back to back on slots 0, 1 and 2.
  std::printf("back-to-back arrivals on one slot\n");
  for (int slot = 0; slot < 3; slot++) {
    for (int die = 0; die < 4; die++) {
      Flit flit = data_flit(bench, slot, die, 4 * slot, false);
      flit.gen = shadow.generation(slot);
      shadow.take(flit);
      bench.send(flit);
    }
  }
  long start = bench.cycles();
  if (!bench.drain(200)) {
    bench.error("back-to-back traffic did not drain");
  }
  std::printf("  13 flits in %ld cycles, %ld reduced\n", bench.cycles() - start, bench.reduced_seen());

  // Chunks interleaved over eight slots with gaps, so every forwarding
  // distance is reached, and the merge held for a while.
  std::printf("interleaved chunks with gaps and a held merge\n");
  int chunk = 100;
  for (int round = 0; round < 40; round++) {
    int slot = static_cast<int>(bench.rng()() % 8);
    queue_chunk(bench, shadow, slot, chunk, false);
    chunk += 4;
    if (round % 2 == 1) {
      int other = (slot + 1 + static_cast<int>(bench.rng()() % 7)) % 8;
      queue_chunk(bench, shadow, other, chunk, false);
      chunk += 4;
    }
    bench.set_send_rate(40 + static_cast<int>(bench.rng()() % 61));
    bench.hold_merge(round >= 10 && round < 14);
    bench.run(12);
    bench.hold_merge(false);
    if (!bench.drain(400)) {
      bench.error("interleaved traffic did not drain");
    }
  }
  std::printf("  %ld reduced so far\n", bench.reduced_seen());

  // Duplicate and generation errors leave the slot untouched.
  std::printf("duplicate and generation errors\n");
  {
    Flit first = data_flit(bench, 9, 1, 400, false);
    first.gen = shadow.generation(9);
    shadow.take(first);
    bench.send(first);
    Flit again = first;
    shadow.take(again);
    bench.send(again);
    Flit stale = data_flit(bench, 9, 2, 400, false);
    stale.gen = (shadow.generation(9) + 3) & 3;
    shadow.take(stale);
    bench.send(stale);
    for (int die : {0, 2, 3}) {
      Flit flit = data_flit(bench, 9, die, 400, false);
      flit.gen = shadow.generation(9);
      shadow.take(flit);
      bench.send(flit);
    }
    if (!bench.drain(200)) {
      bench.error("error traffic did not drain");
    }
  }

  // Special values and a two-member collective.
  std::printf("special values and a two-member mask\n");
  for (int round = 0; round < 6; round++) {
    queue_chunk(bench, shadow, 10 + round % 3, 500 + 4 * round, true);
  }
  for (int round = 0; round < 4; round++) {
    for (int die : {0, 2}) {
      Flit flit = data_flit(bench, 14, die, 600 + 4 * round, true);
      flit.mask = 0x5;
      flit.gen = shadow.generation(14);
      shadow.take(flit);
      bench.send(flit);
    }
  }
  if (!bench.drain(400)) {
    bench.error("special traffic did not drain");
  }

  // Everything returned and the slice idle.
  std::printf("final checks\n");
  if (bench.credits() != kSliceCredits) {
    bench.error("slice input credits did not all return");
  }
  if (bench.merge_held() != 0) {
    bench.error("merge credits did not all return");
  }
  if (!bench.model().acks().empty() || !bench.model().reduced().empty()) {
    bench.error("flits still expected from the slice");
  }
  long edges = bench.edges();
  bench.run(50);
  if (bench.edges() != edges) {
    bench.error("the slice clock kept running while idle");
  }

  std::printf("slice smoke: seed %u, %ld cycles, %ld slice edges, %ld acks, %ld reduced flits\n",
              seed, bench.cycles(), bench.edges(), bench.acks_seen(), bench.reduced_seen());
  int failed = bench.errors() == 0 ? 0 : 1;
  std::printf("%d passed, %d failed\n", 1 - failed, failed);
  return failed;
}
