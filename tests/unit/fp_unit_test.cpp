// FP32 adder and BF16 rounding against the host's IEEE arithmetic

#include <cfenv>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <random>
#include <vector>

#include "Vfp_unit_top.h"
#include "fp_reference.h"
#include "verilated.h"

namespace {

using fp_reference::add;
using fp_reference::round_bf16;

// Values that reach every path: zeros, denormals, extremes, near ties.
std::vector<uint32_t> corner_values() {
  std::vector<uint32_t> values = {
      0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu, 0x00400000u,
      0x00800000u, 0x80800000u, 0x00800001u, 0x01000000u, 0x3F800000u,
      0xBF800000u, 0x3F800001u, 0xBF800001u, 0x3FFFFFFFu, 0x3F7FFFFFu,
      0x40000000u, 0xC0000000u, 0x4B800000u, 0x33800000u, 0x33C00000u,
      0x7F7FFFFFu, 0xFF7FFFFFu, 0x7F7F0000u, 0x7F000000u, 0x7F800000u,
      0xFF800000u, 0x7FC00000u, 0xFFC00000u, 0x7F800001u, 0xFFBFFFFFu,
      0x3F808000u, 0x3F818000u, 0x3F80C000u, 0x3F807FFFu, 0x3F80FFFFu,
      0x00010000u, 0x80FF0000u, 0x3F7F8000u, 0x4F000000u, 0x34000000u};
  return values;
}

uint32_t random_value(std::mt19937& rng) {
  uint32_t bits = rng();
  switch (rng() % 8) {
    case 0:
      return bits;
    case 1:
      return (bits & 0x807FFFFFu) | ((rng() % 3) << 23);
    case 2:
      return (bits & 0x807FFFFFu) | ((253u + rng() % 3) << 23);
    case 3:
      return bits & 0xFFFF0000u;
    default:
      return (bits & 0x807FFFFFu) | ((120u + rng() % 16) << 23);
  }
}

// Often give b an exponent within two of a, so the near path and
// cancellation are reached.
uint32_t random_partner(std::mt19937& rng, uint32_t a) {
  uint32_t bits = random_value(rng);
  if (rng() % 2) {
    int exponent = static_cast<int>((a >> 23) & 0xFF) + static_cast<int>(rng() % 5) - 2;
    if (exponent < 0) exponent = 0;
    if (exponent > 255) exponent = 255;
    bits = (bits & 0x807FFFFFu) | (static_cast<uint32_t>(exponent) << 23);
    if (rng() % 4 == 0) {
      bits = (a ^ 0x80000000u) ^ (rng() % 8);
    }
  }
  if (rng() % 2) {
    bits &= 0xFFFF0000u;
  }
  return bits;
}

}  // namespace

int main(int argc, char** argv) {
  std::fesetround(FE_TONEAREST);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vfp_unit_top>(context.get());

  unsigned long seed = 1;
  long random_count = 2000000;
  for (int i = 1; i < argc; i++) {
    if (std::sscanf(argv[i], "+seed=%lu", &seed) == 1) continue;
    if (std::sscanf(argv[i], "+count=%ld", &random_count) == 1) continue;
  }
  std::mt19937 rng(seed);

  long checked = 0;
  long failed = 0;

  auto check = [&](uint32_t a, uint32_t b, uint32_t wide) {
    top->a = a;
    top->b = b;
    top->wide = wide;
    top->eval();
    uint32_t expect_sum = add(a, b);
    uint16_t expect_narrow = round_bf16(wide);
    checked++;
    if (top->sum != expect_sum || top->narrow != expect_narrow) {
      failed++;
      if (failed <= 10) {
        std::printf("MISMATCH a=%08x b=%08x sum=%08x expect %08x | wide=%08x narrow=%04x expect %04x\n",
                    a, b, top->sum, expect_sum, wide, top->narrow, expect_narrow);
      }
    }
  };

  // Check every pair of corner values.
  std::vector<uint32_t> corners = corner_values();
  for (uint32_t a : corners) {
    for (uint32_t b : corners) {
      check(a, b, a ^ (b >> 7));
    }
  }
  std::printf("corner pairs: %ld checked, %ld failed\n", checked, failed);

  // Check random pairs.
  for (long i = 0; i < random_count; i++) {
    uint32_t a = random_value(rng);
    uint32_t b = random_partner(rng, a);
    uint32_t wide = (rng() % 2) ? random_value(rng) : add(a, b);
    if (rng() % 2) {
      check(a, b, wide);
    } else {
      check(b, a, wide);
    }
    if ((i + 1) % 500000 == 0) {
      std::printf("random: %ld of %ld done, %ld failed so far\n", i + 1, random_count, failed);
      std::fflush(stdout);
    }
  }

  top->final();
  std::printf("fp unit: %ld vectors, seed %lu\n", checked, seed);
  std::printf("%ld passed, %ld failed\n", checked - failed, failed);
  return failed == 0 ? 0 : 1;
}
