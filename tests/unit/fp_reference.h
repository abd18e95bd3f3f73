// Reference arithmetic of the reduction: FP32 sums with denormals flushed,
// rounded to BF16, from the host's IEEE arithmetic.

#ifndef FP_REFERENCE_H
#define FP_REFERENCE_H

#include <cstdint>
#include <cstring>

namespace fp_reference {

const uint32_t kNan32 = 0x7FC00000u;
const uint16_t kNan16 = 0x7FC0u;

inline float to_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

inline uint32_t to_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

inline bool is_nan(uint32_t bits) {
  return ((bits >> 23) & 0xFF) == 0xFF && (bits & 0x7FFFFF) != 0;
}

inline uint32_t flush(uint32_t bits) {
  if (((bits >> 23) & 0xFF) == 0) {
    return bits & 0x80000000u;
  }
  return bits;
}

inline uint32_t add(uint32_t a, uint32_t b) {
  a = flush(a);
  b = flush(b);
  if (is_nan(a) || is_nan(b)) {
    return kNan32;
  }
  volatile float x = to_float(a);
  volatile float y = to_float(b);
  uint32_t result = to_bits(x + y);
  if (is_nan(result)) {
    return kNan32;
  }
  return flush(result);
}

inline uint16_t round_bf16(uint32_t value) {
  if (is_nan(value)) {
    return kNan16;
  }
  value = flush(value);
  uint32_t lsb = (value >> 16) & 1;
  return static_cast<uint16_t>((value + 0x7FFFu + lsb) >> 16);
}

// The first contribution is taken as it is; the rest are added in order.
inline uint32_t widen(uint16_t value) {
  uint32_t bits = flush(static_cast<uint32_t>(value) << 16);
  return is_nan(bits) ? kNan32 : bits;
}

}  // namespace fp_reference

#endif
