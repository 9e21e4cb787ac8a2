// Shared parts of the FP32 unit tests: operand generators and the pipeline driver
#pragma once

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

namespace fpu {

// Canonical quiet NaN
constexpr uint32_t QUIET_NAN = 0x7FC00000u;

inline uint32_t bits_of(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

inline float float_of(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

inline uint32_t make_float(uint32_t sign, uint32_t exponent, uint32_t fraction) {
  return (sign << 31) | ((exponent & 0xFFu) << 23) | (fraction & 0x7FFFFFu);
}

inline bool is_nan_bits(uint32_t bits) {
  return ((bits >> 23) & 0xFFu) == 0xFFu && (bits & 0x7FFFFFu) != 0;
}

// Expected bits: a NaN from the reference must come out as the canonical NaN
inline uint32_t expected_bits(float reference) {
  uint32_t bits = bits_of(reference);
  return is_nan_bits(bits) ? QUIET_NAN : bits;
}

// xorshift64* generator
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed ? seed : 0x9E3779B97F4A7C15ull) {}
  uint64_t next() {
    state_ ^= state_ >> 12;
    state_ ^= state_ << 25;
    state_ ^= state_ >> 27;
    return state_ * 0x2545F4914F6CDD1Dull;
  }
  uint32_t bits32() { return static_cast<uint32_t>(next() >> 32); }
  // Uniform in [0, n)
  uint32_t below(uint32_t n) { return static_cast<uint32_t>((next() >> 32) % n); }
  // Uniform in [lo, hi]
  int range(int lo, int hi) { return lo + static_cast<int>(below(static_cast<uint32_t>(hi - lo + 1))); }
  bool chance(uint32_t percent) { return below(100) < percent; }

 private:
  uint64_t state_;
};

// A fraction of 23 bits drawn from several shapes
inline uint32_t random_fraction(Random& rng) {
  switch (rng.below(8)) {
    case 0:
      return 0;
    case 1:
      return 0x7FFFFFu;
    case 2:
      // Few significant bits: products and sums land on ties
      return rng.bits32() & (0x7FFFFFu << rng.range(8, 22)) & 0x7FFFFFu;
    case 3:
      // One bit set
      return 1u << rng.below(23);
    case 4:
      // Near all ones
      return 0x7FFFFFu - rng.below(4);
    default:
      return rng.bits32() & 0x7FFFFFu;
  }
}

// A subnormal fraction whose leading one sits anywhere
inline uint32_t random_subnormal_fraction(Random& rng) {
  uint32_t fraction = (rng.bits32() & 0x7FFFFFu) >> rng.below(23);
  return fraction ? fraction : 1u;
}

// A value with a given biased exponent (0 gives a subnormal or zero)
inline uint32_t with_exponent(Random& rng, int exponent) {
  uint32_t sign = rng.below(2);
  if (exponent <= 0) {
    return make_float(sign, 0, rng.chance(90) ? random_subnormal_fraction(rng) : 0);
  }
  if (exponent >= 255) {
    return make_float(sign, 254, random_fraction(rng));
  }
  return make_float(sign, static_cast<uint32_t>(exponent), random_fraction(rng));
}

// Special and boundary operands
inline std::vector<uint32_t> special_values() {
  std::vector<uint32_t> magnitudes = {
      0x00000000u,  // zero
      0x00000001u,  // smallest subnormal
      0x00000002u,  // two smallest subnormals
      0x00000003u,  // three smallest subnormals
      0x00400000u,  // half the smallest normal
      0x007FFFFFu,  // largest subnormal
      0x00800000u,  // smallest normal
      0x00800001u,  // just above the smallest normal
      0x00FFFFFFu,  // just below twice the smallest normal
      0x01000000u,  // twice the smallest normal
      0x1F800000u,  // 2^-64
      0x33800000u,  // 2^-24
      0x34000000u,  // 2^-23
      0x3F000000u,  // 0.5
      0x3F7FFFFFu,  // just below 1
      0x3F800000u,  // 1
      0x3F800001u,  // just above 1
      0x3FC00000u,  // 1.5
      0x40000000u,  // 2
      0x40400000u,  // 3
      0x4B000000u,  // 2^23
      0x4B800000u,  // 2^24
      0x5F800000u,  // 2^64
      0x7F000000u,  // 2^127
      0x7F7FFFFEu,  // just below the largest normal
      0x7F7FFFFFu,  // largest normal
      0x7F800000u,  // infinity
      0x7FC00000u,  // quiet NaN
      0x7F800001u,  // signalling NaN
      0x7FFFFFFFu,  // NaN with a full payload
  };
  std::vector<uint32_t> values;
  for (uint32_t magnitude : magnitudes) {
    values.push_back(magnitude);
    values.push_back(magnitude | 0x80000000u);
  }
  return values;
}

// What the expected results covered
struct Coverage {
  uint64_t ties = 0;
  uint64_t subnormal = 0;
  uint64_t underflow_to_zero = 0;
  uint64_t cancelled_to_zero = 0;
  uint64_t deep_cancellation = 0;
  uint64_t overflow = 0;
  uint64_t nan = 0;

  // exact is the unrounded result if it is known exactly, terms its addends
  void add(__float128 exact, bool exact_known, __float128 term_one, __float128 term_two, uint32_t expected) {
    uint32_t exponent = (expected >> 23) & 0xFFu;
    if (is_nan_bits(expected)) {
      ++nan;
      return;
    }
    bool finite_terms = term_one == term_one && term_two == term_two && term_one - term_one == 0 &&
                        term_two - term_two == 0;
    if (!finite_terms) {
      return;
    }
    if (exponent == 0xFFu) {
      ++overflow;
      return;
    }
    if (exponent == 0 && (expected & 0x7FFFFFu) != 0) {
      ++subnormal;
    }
    if ((expected & 0x7FFFFFFFu) == 0) {
      if (exact_known && exact == 0 && (term_one != 0 || term_two != 0)) {
        ++cancelled_to_zero;
      } else if (!exact_known || exact != 0) {
        ++underflow_to_zero;
      }
    }
    if (!exact_known) {
      return;
    }
    __float128 larger = term_one < 0 ? -term_one : term_one;
    __float128 other = term_two < 0 ? -term_two : term_two;
    if (other > larger) {
      larger = other;
    }
    __float128 magnitude = exact < 0 ? -exact : exact;
    if (exact != 0 && magnitude * static_cast<__float128>(16777216.0) < larger) {
      ++deep_cancellation;
    }
    float rounded = float_of(expected);
    if (static_cast<__float128>(rounded) != exact) {
      float neighbour = std::nextafterf(rounded, static_cast<__float128>(rounded) < exact ? INFINITY : -INFINITY);
      if (std::isfinite(neighbour) &&
          (static_cast<__float128>(rounded) + static_cast<__float128>(neighbour)) / 2 == exact) {
        ++ties;
      }
    }
  }

  void print(const char* unit) const {
    std::printf(
        "%s coverage: %llu ties, %llu subnormal results, %llu underflows to zero, %llu exact cancellations, "
        "%llu cancellations of over 24 bits, %llu overflows, %llu NaN\n",
        unit, static_cast<unsigned long long>(ties), static_cast<unsigned long long>(subnormal),
        static_cast<unsigned long long>(underflow_to_zero), static_cast<unsigned long long>(cancelled_to_zero),
        static_cast<unsigned long long>(deep_cancellation), static_cast<unsigned long long>(overflow),
        static_cast<unsigned long long>(nan));
  }
};

// Exact sum of two terms in quad precision, if it is exact
inline bool exact_sum(__float128 one, __float128 two, __float128& sum) {
  sum = one + two;
  return sum - one == two && sum - two == one;
}

// One failure report, kept short
inline void report_mismatch(const char* unit, uint64_t index, const std::vector<uint32_t>& operands,
                            uint32_t expected, uint32_t got) {
  std::printf("%s MISMATCH #%llu:", unit, static_cast<unsigned long long>(index));
  for (uint32_t operand : operands) {
    std::printf(" %08x", operand);
  }
  std::printf(" expected %08x got %08x\n", expected, got);
}

// Tally of compared results
struct Tally {
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t latency_errors = 0;
  uint64_t spurious = 0;
};

// Drives a pipelined unit with random stalls and idle cycles and checks every
// result against its expected bits and against the latency in advancing cycles.
// Model has clk, rst_n, enable, valid_in, valid_out, result; set_operands
// writes the operand ports.
template <typename Model, typename SetOperands>
class Driver {
 public:
  struct Vector {
    std::vector<uint32_t> operands;
    uint32_t expected;
  };

  Driver(Model& model, const char* unit, int latency, SetOperands set_operands, uint64_t seed)
      : model_(model), unit_(unit), latency_(latency), set_operands_(set_operands), rng_(seed) {}

  // Holds reset for some cycles; anything in flight is dropped
  void reset(int cycles) {
    model_.rst_n = 0;
    for (int i = 0; i < cycles; ++i) {
      model_.enable = rng_.below(2);
      model_.valid_in = rng_.below(2);
      clock();
      if (model_.valid_out) {
        ++tally_.spurious;
        if (tally_.spurious <= 5) {
          std::printf("%s: valid_out set during reset\n", unit_);
        }
      }
    }
    in_flight_.clear();
    model_.rst_n = 1;
  }

  // Pushes one vector through, with random stalls and bubbles around it
  void push(const Vector& vector) {
    for (;;) {
      bool enable = rng_.below(100) < 90;
      bool valid = rng_.below(100) < 85;
      model_.enable = enable;
      model_.valid_in = valid;
      set_operands_(model_, valid ? vector.operands : filler_);
      step(enable, (enable && valid) ? &vector : nullptr);
      if (enable && valid) {
        return;
      }
    }
  }

  // Runs until nothing is in flight
  void drain() {
    int idle = 0;
    while (!in_flight_.empty() && idle < 1000) {
      bool enable = rng_.below(100) < 80;
      model_.enable = enable;
      model_.valid_in = 0;
      set_operands_(model_, filler_);
      step(enable, nullptr);
      ++idle;
    }
    if (!in_flight_.empty()) {
      std::printf("%s: %zu results never came out\n", unit_, in_flight_.size());
      tally_.failed += in_flight_.size();
      in_flight_.clear();
    }
  }

  const Tally& tally() const { return tally_; }

 private:
  struct Pending {
    Vector vector;
    uint64_t issued_at;
    uint64_t index;
  };

  void clock() {
    model_.clk = 0;
    model_.eval();
    model_.clk = 1;
    model_.eval();
    model_.clk = 0;
    model_.eval();
  }

  void step(bool enable, const Vector* vector) {
    if (vector) {
      in_flight_.push_back(Pending{*vector, advances_, issued_++});
    }
    clock();
    if (enable) {
      ++advances_;
    }
    if (!enable) {
      return;
    }
    if (!model_.valid_out) {
      return;
    }
    if (in_flight_.empty()) {
      ++tally_.spurious;
      ++tally_.failed;
      if (tally_.spurious <= 5) {
        std::printf("%s: valid_out with nothing in flight\n", unit_);
      }
      return;
    }
    Pending pending = in_flight_.front();
    in_flight_.pop_front();
    uint32_t got = model_.result;
    bool latency_ok = advances_ - pending.issued_at == static_cast<uint64_t>(latency_);
    if (!latency_ok) {
      ++tally_.latency_errors;
    }
    if (got == pending.vector.expected && latency_ok) {
      ++tally_.passed;
    } else {
      ++tally_.failed;
      if (tally_.failed <= 20) {
        report_mismatch(unit_, pending.index, pending.vector.operands, pending.vector.expected, got);
        if (!latency_ok) {
          std::printf("%s: latency %llu, expected %d\n", unit_,
                      static_cast<unsigned long long>(advances_ - pending.issued_at), latency_);
        }
      }
    }
  }

  Model& model_;
  const char* unit_;
  int latency_;
  SetOperands set_operands_;
  Random rng_;
  std::deque<Pending> in_flight_;
  std::vector<uint32_t> filler_ = {0xDEADBEEFu, 0x12345678u, 0x7F800001u};
  uint64_t advances_ = 0;
  uint64_t issued_ = 0;
  Tally tally_;
};

// Prints the closing line and gives the exit code
inline int finish(const char* unit, const Tally& tally) {
  if (tally.latency_errors) {
    std::printf("%s: %llu results at the wrong latency\n", unit,
                static_cast<unsigned long long>(tally.latency_errors));
  }
  std::printf("%s %s\n", unit, tally.failed == 0 ? "PASS" : "FAIL");
  std::printf("%s: %llu passed, %llu failed\n", unit, static_cast<unsigned long long>(tally.passed),
              static_cast<unsigned long long>(tally.failed));
  return tally.failed == 0 ? 0 : 1;
}

}  // namespace fpu
