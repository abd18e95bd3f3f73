// Slice latency test

#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vrcn_slice.h"
#include "verilated.h"

#ifndef SLICE_LANES
#error "build with -DSLICE_LANES set to the slice's LANES"
#endif

namespace {

const int kLanes = SLICE_LANES;
const int kRedLatency = kLanes == 16 ? 5 : 6;
const int kAckLatency = 2;
const int kMergeTurnaround = 2;
const int kSliceCredits = 4;
const int kMergeCredits = 2;
const int kElements = 16;
const int kArrivals = 8;
const int kResetCycles = 8;
const int kTimeout = 40;

struct Flit {
  bool init = false;
  int slot = 0;
  int window_log2 = 0;
  int gen = 0;
  int die = 0;
  int mask = 0x1;
  int oct = 0;
  int coll = 0;
  int chunk = 0;
  uint16_t data[kElements] = {};
};

// What the slice put on its outputs in one cycle.
struct Outputs {
  bool xin_credit;
  bool ack_valid;
  bool ack_complete;
  bool err_dup;
  bool err_gen;
  bool red_valid;
  int red_oct;
  int red_coll;
  int red_chunk;
  uint16_t red_data[kElements];
  bool busy;
};

// Free-running clock, the merge returning each credit two cycles after the
// reduced flit, and the slice input credits counted as the top counts them.
class Bench {
 public:
  explicit Bench(VerilatedContext* context) : slice_(std::make_unique<Vrcn_slice>(context)) {}

  Outputs cycle(bool reset, const Flit* flit) {
    drive(flit);
    slice_->rst_n = reset ? 0 : 1;
    slice_->red_credit = red_credit_cycle_ == cycles_;
    slice_->scan_en = 0;
    slice_->scan_in = 0;
    slice_->eval();

    Outputs out = sample();
    if (!reset) {
      account(flit, out);
    }

    slice_->clk = 1;
    slice_->eval();
    slice_->clk = 0;
    slice_->eval();
    cycles_++;
    return out;
  }

  Outputs idle() { return cycle(false, nullptr); }

  long cycles() const { return cycles_; }
  int credits() const { return credits_; }
  int merge_held() const { return merge_held_; }
  bool merge_credit_pending() const { return red_credit_cycle_ >= cycles_; }
  int errors() const { return errors_; }

  void error(const char* text) {
    errors_++;
    std::printf("ERROR lanes %d, cycle %ld: %s\n", kLanes, cycles_, text);
  }

 private:
  void drive(const Flit* flit) {
    Flit none;
    const Flit& sent = flit ? *flit : none;
    slice_->xin_valid = flit != nullptr;
    slice_->xin_init = sent.init;
    slice_->xin_slot = sent.slot;
    slice_->xin_window_log2 = sent.window_log2;
    slice_->xin_gen = sent.gen;
    slice_->xin_die = sent.die;
    slice_->xin_mask = sent.mask;
    slice_->xin_oct = sent.oct;
    slice_->xin_coll = sent.coll;
    slice_->xin_chunk = sent.chunk;
    for (int word = 0; word < 8; word++) {
      slice_->xin_data[word] = static_cast<uint32_t>(sent.data[2 * word]) |
                               (static_cast<uint32_t>(sent.data[2 * word + 1]) << 16);
    }
  }

  Outputs sample() const {
    Outputs out;
    out.xin_credit = slice_->xin_credit;
    out.ack_valid = slice_->ack_valid;
    out.ack_complete = slice_->ack_complete;
    out.err_dup = slice_->err_dup;
    out.err_gen = slice_->err_gen;
    out.red_valid = slice_->red_valid;
    out.red_oct = slice_->red_oct;
    out.red_coll = slice_->red_coll;
    out.red_chunk = slice_->red_chunk;
    for (int element = 0; element < kElements; element++) {
      out.red_data[element] = static_cast<uint16_t>(slice_->red_data[element / 2] >> (16 * (element % 2)));
    }
    out.busy = slice_->busy;
    return out;
  }

  void account(const Flit* flit, const Outputs& out) {
    if (flit) {
      if (credits_ == 0) {
        error("flit sent without a slice input credit");
      }
      credits_--;
    }
    if (out.xin_credit) {
      credits_++;
      if (credits_ > kSliceCredits) {
        error("more slice input credits returned than taken");
      }
    }

    // Return the merge credit as the merge takes the flit from its queue.
    if (red_credit_cycle_ == cycles_) {
      merge_held_--;
    }
    if (out.red_valid) {
      merge_held_++;
      if (merge_held_ > kMergeCredits) {
        error("reduced flit sent without a merge credit");
      }
      red_credit_cycle_ = cycles_ + kMergeTurnaround;
    }
  }

  std::unique_ptr<Vrcn_slice> slice_;
  long cycles_ = 0;
  long red_credit_cycle_ = -1;
  int credits_ = kSliceCredits;
  int merge_held_ = 0;
  int errors_ = 0;
};

Flit lone_flit(int arrival) {
  Flit flit;
  flit.slot = 1 + arrival;
  flit.gen = 0;
  flit.die = 0;
  flit.mask = 0x1;
  flit.oct = arrival % 8;
  flit.coll = 0x40 + arrival;
  flit.chunk = 0x100 + arrival;
  for (int element = 0; element < kElements; element++) {
    flit.data[element] = static_cast<uint16_t>(0x3F80 + 0x11 * element + arrival);
  }
  return flit;
}

// Wait for busy low with every credit home.
bool settle(Bench& bench) {
  for (int i = 0; i < kTimeout; i++) {
    Outputs out = bench.idle();
    if (out.red_valid || out.ack_valid) {
      bench.error("output pulse from an idle slice");
    }
    if (!out.busy && !bench.merge_credit_pending() && bench.credits() == kSliceCredits &&
        bench.merge_held() == 0) {
      return true;
    }
  }
  return false;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Bench bench(context.get());

  std::printf("lanes %d: red expected %d cycles and ack %d cycles after xin\n", kLanes, kRedLatency,
              kAckLatency);

  // Reset, then open slots 0 to 127.
  for (int i = 0; i < kResetCycles; i++) {
    bench.cycle(true, nullptr);
  }
  Flit init;
  init.init = true;
  init.slot = 0;
  init.window_log2 = 7;
  init.mask = 0x1;
  Outputs out = bench.cycle(false, &init);
  if (out.ack_valid || out.red_valid) {
    bench.error("output pulse during the initialization");
  }
  if (!settle(bench)) {
    bench.error("slice still busy after the initialization");
  }
  int passed = bench.errors() == 0 ? 1 : 0;
  int failed = 1 - passed;
  std::printf("lanes %d initialization: %s\n", kLanes, failed ? "FAIL" : "pass");

  bool parity_seen[2] = {false, false};
  for (int arrival = 0; arrival < kArrivals; arrival++) {
    int gap = arrival;
    for (int i = 0; i < gap; i++) {
      bench.idle();
    }

    // Send one completing flit and time its acknowledgement and reduced flit.
    Flit flit = lone_flit(arrival);
    long start = bench.cycles();
    parity_seen[start % 2] = true;
    int errors = bench.errors();
    long ack_cycle = -1;
    long red_cycle = -1;
    Outputs seen = bench.cycle(false, &flit);
    for (int i = 0; i < kTimeout && red_cycle < 0; i++) {
      long now = bench.cycles();
      if (seen.ack_valid) {
        if (ack_cycle >= 0) {
          bench.error("second ack_valid for one flit");
        } else if (!seen.ack_complete || seen.err_dup || seen.err_gen) {
          bench.error("ack without ack_complete, or with an error flag");
        }
        ack_cycle = now - 1;
      }
      if (seen.red_valid) {
        red_cycle = now - 1;
        if (seen.red_oct != flit.oct || seen.red_coll != flit.coll || seen.red_chunk != flit.chunk) {
          bench.error("reduced flit header differs from the flit sent");
        }
        for (int element = 0; element < kElements; element++) {
          if (seen.red_data[element] != flit.data[element]) {
            bench.error("reduced data differs from the lone flit's data");
            break;
          }
        }
      }
      if (red_cycle < 0) {
        seen = bench.idle();
      }
    }

    long red_latency = red_cycle < 0 ? -1 : red_cycle - start;
    long ack_latency = ack_cycle < 0 ? -1 : ack_cycle - start;
    char text[200];
    if (red_latency != kRedLatency) {
      std::snprintf(text, sizeof text,
                    "arrival %d (cycle %ld, gap %d): red_valid %ld cycles after xin, expected %d",
                    arrival, start, gap, red_latency, kRedLatency);
      bench.error(text);
    }
    if (ack_latency != kAckLatency) {
      std::snprintf(text, sizeof text,
                    "arrival %d (cycle %ld, gap %d): ack_valid %ld cycles after xin, expected %d",
                    arrival, start, gap, ack_latency, kAckLatency);
      bench.error(text);
    }
    if (!settle(bench)) {
      bench.error("slice still busy after the reduced flit");
    }

    bool ok = bench.errors() == errors;
    std::printf("lanes %d arrival %d: xin in cycle %ld (%s), gap %d, ack after %ld, red after %ld: %s\n",
                kLanes, arrival, start, start % 2 ? "odd" : "even", gap, ack_latency, red_latency,
                ok ? "pass" : "FAIL");
    std::fflush(stdout);
    if (ok) {
      passed++;
    } else {
      failed++;
    }
  }

  // Check that the arrivals took both cycle parities.
  if (parity_seen[0] && parity_seen[1]) {
    passed++;
  } else {
    bench.error("arrivals did not cover both cycle parities");
    failed++;
  }

  std::printf("slice latency: lanes %d, %d arrivals, %ld cycles, %d errors\n", kLanes, kArrivals,
              bench.cycles(), bench.errors());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
