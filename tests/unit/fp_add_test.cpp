// Unit test of eri_fp_add against float addition
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Veri_fp_add.h"
#include "fp_unit.h"
#include "verilated.h"

using fpu::bits_of;
using fpu::float_of;
using fpu::Random;

namespace {

constexpr int LATENCY = 3;

// Reference: one rounding to nearest even
uint32_t reference(uint32_t a, uint32_t b) {
  volatile float x = float_of(a);
  volatile float y = float_of(b);
  float sum = x + y;
  return fpu::expected_bits(sum);
}

// An operand drawn from a mixture of shapes
uint32_t random_operand(Random& rng) {
  uint32_t pick = rng.below(100);
  if (pick < 35) {
    return rng.bits32();
  }
  if (pick < 55) {
    return fpu::with_exponent(rng, rng.range(107, 147));
  }
  if (pick < 70) {
    static const int edges[] = {0, 1, 2, 3, 24, 25, 26, 229, 230, 252, 253, 254};
    return fpu::with_exponent(rng, edges[rng.below(12)]);
  }
  if (pick < 80) {
    return fpu::with_exponent(rng, 0);
  }
  if (pick < 85) {
    static const std::vector<uint32_t> specials = fpu::special_values();
    return specials[rng.below(static_cast<uint32_t>(specials.size()))];
  }
  return fpu::with_exponent(rng, rng.range(1, 254));
}

struct Pair {
  uint32_t a;
  uint32_t b;
};

Pair random_pair(Random& rng) {
  Pair p{};
  uint32_t mode = rng.below(100);
  if (mode < 20) {
    // Independent operands
    p.a = random_operand(rng);
    p.b = random_operand(rng);
  } else if (mode < 45) {
    // Near cancellation: b is about -a
    p.a = rng.below(4) ? fpu::with_exponent(rng, rng.range(0, 254)) : random_operand(rng);
    uint32_t bits = p.a ^ 0x80000000u;
    uint32_t shape = rng.below(4);
    if (shape == 1) {
      bits += rng.range(-3, 3);
    } else if (shape == 2) {
      bits += (rng.range(-1, 1) << 23) + rng.range(-2, 2);
    } else if (shape == 3) {
      bits ^= 1u << rng.below(23);
    }
    if (fpu::is_nan_bits(bits) || ((bits >> 23) & 0xFF) == 0xFF) {
      bits = p.a ^ 0x80000000u;
    }
    p.b = bits;
  } else if (mode < 70) {
    // Any alignment
    int exp_a = rng.range(0, 254);
    p.a = fpu::with_exponent(rng, exp_a);
    p.b = fpu::with_exponent(rng, std::clamp(exp_a + rng.range(-30, 30), 0, 254));
  } else if (mode < 80) {
    // Subnormals and the normal boundary
    p.a = fpu::with_exponent(rng, rng.range(0, 2));
    p.b = fpu::with_exponent(rng, rng.range(0, 2));
  } else if (mode < 88) {
    // Overflow
    p.a = fpu::with_exponent(rng, rng.range(250, 254));
    p.b = fpu::with_exponent(rng, rng.range(240, 254));
  } else {
    // Ties: the smaller operand holds half a unit in the last place of the larger
    p.a = fpu::with_exponent(rng, rng.range(1, 254));
    double larger = static_cast<double>(float_of(p.a));
    int exponent = 0;
    std::frexp(larger, &exponent);
    double half_ulp = std::ldexp(1.0, exponent - 25) * (2 * rng.range(0, 3) + 1);
    float smaller = static_cast<float>(rng.below(2) ? half_ulp : -half_ulp);
    p.b = bits_of(smaller);
  }
  if (rng.below(2)) {
    std::swap(p.a, p.b);
  }
  return p;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t count = 1000000;
  uint64_t seed = 1;
  if (argc > 1) {
    count = std::strtoull(argv[1], nullptr, 0);
  }
  if (argc > 2) {
    seed = std::strtoull(argv[2], nullptr, 0);
  }

  auto context = std::make_unique<VerilatedContext>();
  auto model = std::make_unique<Veri_fp_add>(context.get());
  auto set_operands = [](Veri_fp_add& m, const std::vector<uint32_t>& operands) {
    m.a = operands[0];
    m.b = operands[1];
  };
  fpu::Driver<Veri_fp_add, decltype(set_operands)> driver(*model, "fp_add", LATENCY, set_operands, seed * 7 + 5);
  driver.reset(4);

  // Directed: every pair of special and boundary values
  std::vector<uint32_t> specials = fpu::special_values();
  uint64_t directed = 0;
  for (uint32_t a : specials) {
    for (uint32_t b : specials) {
      driver.push({{a, b}, reference(a, b)});
      ++directed;
    }
  }

  // Directed: exact ties, signed zeros and overflow
  const Pair fixed[] = {
      {0x3F800000u, 0x33800000u},  // 1 + 2^-24: tie to 1
      {0x3F800001u, 0x33800000u},  // tie to even, up
      {0x3F800000u, 0xB3800000u},  // 1 - 2^-24: exact
      {0x3F800000u, 0xB3000000u},  // 1 - 2^-25: tie below 1
      {0x3F800000u, 0xBF800000u},  // +0
      {0x80000000u, 0x80000000u},  // -0
      {0x80000000u, 0x00000000u},  // +0
      {0x80000001u, 0x00000001u},  // +0
      {0x007FFFFFu, 0x00000001u},  // subnormal to the smallest normal
      {0x00800000u, 0x80000001u},  // normal to the largest subnormal
      {0x7F7FFFFFu, 0x73800000u},  // largest plus half its ulp: overflow
      {0x7F7FFFFFu, 0x737FFFFFu},  // largest plus under half its ulp
      {0x7F800000u, 0xFF800000u},  // inf - inf = NaN
  };
  for (const Pair& p : fixed) {
    driver.push({{p.a, p.b}, reference(p.a, p.b)});
    ++directed;
  }
  std::printf("fp_add: %llu directed vectors issued\n", static_cast<unsigned long long>(directed));

  // Random pairs
  Random rng(seed);
  fpu::Coverage coverage;
  for (uint64_t i = 0; i < count; ++i) {
    Pair p = random_pair(rng);
    uint32_t expected = reference(p.a, p.b);
    driver.push({{p.a, p.b}, expected});
    __float128 one = static_cast<__float128>(float_of(p.a));
    __float128 two = static_cast<__float128>(float_of(p.b));
    __float128 exact = 0;
    bool known = fpu::exact_sum(one, two, exact);
    coverage.add(exact, known, one, two, expected);
    if ((i + 1) % 200000 == 0) {
      const fpu::Tally& tally = driver.tally();
      std::printf("fp_add: %llu random issued, %llu passed, %llu failed\n", static_cast<unsigned long long>(i + 1),
                  static_cast<unsigned long long>(tally.passed), static_cast<unsigned long long>(tally.failed));
      std::fflush(stdout);
    }
    if (i == count / 2) {
      // Reset in the middle of traffic
      driver.reset(3);
    }
  }
  driver.drain();
  model->final();
  coverage.print("fp_add");
  return fpu::finish("fp_add", driver.tally());
}
