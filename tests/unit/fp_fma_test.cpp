// Unit test of eri_fp_fma against the C library's fmaf
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Veri_fp_fma.h"
#include "fp_unit.h"
#include "verilated.h"

using fpu::bits_of;
using fpu::float_of;
using fpu::make_float;
using fpu::Random;

namespace {

constexpr int LATENCY = 4;
constexpr uint32_t MINUS_ZERO = 0x80000000u;

// Reference: one rounding to nearest even
uint32_t reference(uint32_t a, uint32_t b, uint32_t c) {
  return fpu::expected_bits(std::fmaf(float_of(a), float_of(b), float_of(c)));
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

// Two finite operands whose product has about the biased exponent given
void product_with_exponent(Random& rng, int product_exponent, uint32_t& a, uint32_t& b) {
  int sum = product_exponent + 127;
  int low = std::max(0, sum - 254);
  int high = std::min(254, sum);
  if (low > high) {
    low = high = std::clamp(sum / 2, 0, 254);
  }
  int exp_a = rng.range(low, high);
  int exp_b = std::clamp(sum - exp_a, 0, 254);
  a = fpu::with_exponent(rng, exp_a);
  b = fpu::with_exponent(rng, exp_b);
}

// Biased exponent of the product as the significands see it
int product_exponent(uint32_t a, uint32_t b) {
  int exp_a = std::max(1, static_cast<int>((a >> 23) & 0xFF));
  int exp_b = std::max(1, static_cast<int>((b >> 23) & 0xFF));
  return exp_a + exp_b - 127;
}

// Operand triples in the shapes that stress an FMA
struct Triple {
  uint32_t a;
  uint32_t b;
  uint32_t c;
};

Triple random_triple(Random& rng) {
  Triple t{};
  uint32_t mode = rng.below(100);
  if (mode < 12) {
    // Independent operands
    t.a = random_operand(rng);
    t.b = random_operand(rng);
    t.c = random_operand(rng);
  } else if (mode < 32) {
    // Near cancellation: c is about -a*b
    product_with_exponent(rng, rng.range(-30, 250), t.a, t.b);
    double exact = static_cast<double>(float_of(t.a)) * static_cast<double>(float_of(t.b));
    float rounded = static_cast<float>(-exact);
    uint32_t bits = bits_of(rounded);
    uint32_t shape = rng.below(4);
    if (shape == 1) {
      bits += rng.range(-3, 3);
    } else if (shape == 2) {
      bits &= ~((1u << rng.below(24)) - 1u);
    } else if (shape == 3) {
      bits ^= 1u << rng.below(23);
    }
    if (fpu::is_nan_bits(bits) || ((bits >> 23) & 0xFF) == 0xFF) {
      bits = bits_of(rounded);
    }
    t.c = bits;
  } else if (mode < 47) {
    // Addend at any alignment around the product
    product_with_exponent(rng, rng.range(-20, 270), t.a, t.b);
    int exp_c = product_exponent(t.a, t.b) + rng.range(-80, 80);
    t.c = fpu::with_exponent(rng, std::clamp(exp_c, 0, 254));
  } else if (mode < 57) {
    // Subnormal and underflowing results
    product_with_exponent(rng, rng.range(-50, 4), t.a, t.b);
    uint32_t shape = rng.below(4);
    if (shape == 0) {
      t.c = rng.below(2) ? MINUS_ZERO : 0u;
    } else if (shape == 1) {
      t.c = fpu::with_exponent(rng, 0);
    } else {
      t.c = fpu::with_exponent(rng, rng.range(0, 6));
    }
  } else if (mode < 65) {
    // Overflow
    product_with_exponent(rng, rng.range(235, 300), t.a, t.b);
    t.c = rng.below(2) ? fpu::with_exponent(rng, rng.range(230, 254)) : random_operand(rng);
  } else if (mode < 71) {
    // Tiny times huge
    t.a = fpu::with_exponent(rng, rng.range(0, 24));
    t.b = fpu::with_exponent(rng, rng.range(200, 254));
    if (rng.below(2)) {
      std::swap(t.a, t.b);
    }
    int exp_c = product_exponent(t.a, t.b) + rng.range(-40, 40);
    t.c = rng.below(4) ? fpu::with_exponent(rng, std::clamp(exp_c, 0, 254)) : random_operand(rng);
  } else if (mode < 77) {
    // Subnormal times normal, with c about -a*b
    t.a = make_float(rng.below(2), 0, fpu::random_subnormal_fraction(rng));
    t.b = fpu::with_exponent(rng, rng.range(1, 254));
    if (rng.below(2)) {
      std::swap(t.a, t.b);
    }
    double exact = static_cast<double>(float_of(t.a)) * static_cast<double>(float_of(t.b));
    uint32_t bits = bits_of(static_cast<float>(-exact));
    uint32_t shape = rng.below(3);
    if (shape == 1) {
      bits += rng.range(-3, 3);
    } else if (shape == 2 && exact != 0) {
      // Addend a few units in the last place of the product, or far below
      int exponent = 0;
      std::frexp(exact, &exponent);
      bits = fpu::with_exponent(rng, std::clamp(exponent + 126 + rng.range(-30, 2), 0, 254));
    }
    t.c = bits;
  } else if (mode < 87) {
    // Multiply alone: fma(a, b, -0)
    if (rng.below(2)) {
      t.a = random_operand(rng);
      t.b = random_operand(rng);
    } else {
      product_with_exponent(rng, rng.range(-60, 300), t.a, t.b);
    }
    t.c = rng.below(8) ? MINUS_ZERO : 0u;
  } else {
    // Ties: short significands, and addends of half a unit in the last place
    product_with_exponent(rng, rng.range(-30, 260), t.a, t.b);
    t.a &= ~((1u << rng.range(10, 16)) - 1u);
    t.b &= ~((1u << rng.range(10, 16)) - 1u);
    if (rng.below(2)) {
      t.b &= 0xFF800000u;
    }
    double exact = static_cast<double>(float_of(t.a)) * static_cast<double>(float_of(t.b));
    int exponent = 0;
    std::frexp(exact, &exponent);
    double half_ulp = std::ldexp(1.0, exponent - 25) * (2 * rng.range(0, 3) + 1);
    float addend = static_cast<float>(rng.below(2) ? half_ulp : -half_ulp);
    t.c = rng.below(4) ? bits_of(addend) : (rng.below(2) ? MINUS_ZERO : 0u);
  }
  return t;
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
  auto model = std::make_unique<Veri_fp_fma>(context.get());
  auto set_operands = [](Veri_fp_fma& m, const std::vector<uint32_t>& operands) {
    m.a = operands[0];
    m.b = operands[1];
    m.c = operands[2];
  };
  fpu::Driver<Veri_fp_fma, decltype(set_operands)> driver(*model, "fp_fma", LATENCY, set_operands, seed * 7 + 3);
  driver.reset(4);

  // Sanity check of the reference for multiplies
  uint64_t reference_errors = 0;

  // Directed: every triple of special and boundary values
  std::vector<uint32_t> specials = fpu::special_values();
  uint64_t directed = 0;
  for (uint32_t a : specials) {
    for (uint32_t b : specials) {
      for (uint32_t c : specials) {
        driver.push({{a, b, c}, reference(a, b, c)});
        ++directed;
      }
    }
  }

  // Directed: exact ties and signed zeros
  const Triple fixed[] = {
      {0x3F800800u, 0x3F800800u, 0x00000000u},  // (1+2^-12)^2: tie, rounds down to even
      {0x3F800800u, 0x3F801800u, 0x00000000u},  // tie, rounds up to even
      {0x3F800000u, 0x3F800000u, 0x33800000u},  // 1 + 2^-24: tie to 1
      {0x3F800001u, 0x3F800000u, 0x33800000u},  // tie to even, up
      {0x3F800000u, 0x3F800000u, 0xB3800000u},  // 1 - 2^-24: exact
      {0x3F800000u, 0x3F800000u, 0xBF800000u},  // 1 - 1 = +0
      {0xBF800000u, 0x3F800000u, 0x3F800000u},  // -1 + 1 = +0
      {0x80000000u, 0x3F800000u, 0x80000000u},  // -0 + -0 = -0
      {0x00000000u, 0xBF800000u, 0x80000000u},  // -0 + -0 = -0
      {0x00000000u, 0x3F800000u, 0x80000000u},  // +0 + -0 = +0
      {0x00000001u, 0x00000001u, 0x80000000u},  // tiny product rounds to +0
      {0x80000001u, 0x00000001u, 0x80000000u},  // tiny product rounds to -0
      {0x80000001u, 0x00000001u, 0x00000000u},  // -tiny + 0 = -0
      {0x00000001u, 0x3F000000u, 0x80000000u},  // half the smallest subnormal: tie to +0
      {0x00000003u, 0x3F000000u, 0x80000000u},  // 1.5 ulp: tie to 2
      {0x00800000u, 0x3F000000u, 0x80000000u},  // exact subnormal
      {0x00FFFFFFu, 0x3F000000u, 0x80000000u},  // rounds up to the smallest normal
      {0x7F7FFFFFu, 0x40000000u, 0xFF7FFFFFu},  // overflow cancelled by the addend
      {0x7F7FFFFFu, 0x3F800001u, 0x00000000u},  // overflow
      {0x7F7FFFFFu, 0x7F7FFFFFu, 0xFF800000u},  // huge product minus infinity
      {0x7F800000u, 0x00000000u, 0x3F800000u},  // inf * 0 = NaN
      {0x7F800000u, 0x3F800000u, 0xFF800000u},  // inf - inf = NaN
      {0x00000001u, 0x7F000000u, 0xB3FFFFFFu},  // tiny * huge with deep cancellation
      {0x00000001u, 0x7F000000u, 0xB47FFFFFu},  // tiny * huge with the addend past the frame
  };
  for (const Triple& t : fixed) {
    driver.push({{t.a, t.b, t.c}, reference(t.a, t.b, t.c)});
    ++directed;
  }
  // Directed: small products from a subnormal factor, with the addend at every alignment
  const uint32_t small_factors[] = {0x00000001u, 0x00000003u, 0x00400001u, 0x80000001u};
  const uint32_t fractions[] = {0x000000u, 0x000001u, 0x7FFFFFu, 0x555555u};
  for (uint32_t a : small_factors) {
    for (int exp_b : {150, 200, 254}) {
      for (uint32_t frac_b : {0x000000u, 0x7FFFFFu}) {
        uint32_t b = make_float(0, static_cast<uint32_t>(exp_b), frac_b);
        for (int distance = -3; distance <= 80; ++distance) {
          int exp_c = 1 + exp_b - distance - 100;
          if (exp_c < 0 || exp_c > 254) {
            continue;
          }
          for (uint32_t frac_c : fractions) {
            for (uint32_t sign_c : {0u, 1u}) {
              uint32_t c = make_float(sign_c, static_cast<uint32_t>(exp_c), frac_c);
              driver.push({{a, b, c}, reference(a, b, c)});
              ++directed;
            }
          }
        }
      }
    }
  }
  std::printf("fp_fma: %llu directed vectors issued\n", static_cast<unsigned long long>(directed));

  // Random triples
  Random rng(seed);
  fpu::Coverage coverage;
  auto track = [&coverage](const Triple& t, uint32_t expected) {
    __float128 product = static_cast<__float128>(float_of(t.a)) * static_cast<__float128>(float_of(t.b));
    __float128 addend = static_cast<__float128>(float_of(t.c));
    __float128 exact = 0;
    bool known = fpu::exact_sum(product, addend, exact);
    coverage.add(exact, known, product, addend, expected);
  };
  for (uint64_t i = 0; i < count; ++i) {
    Triple t = random_triple(rng);
    uint32_t expected = reference(t.a, t.b, t.c);
    if (t.c == MINUS_ZERO) {
      uint32_t product = fpu::expected_bits(float_of(t.a) * float_of(t.b));
      if (product != expected) {
        ++reference_errors;
      }
    }
    driver.push({{t.a, t.b, t.c}, expected});
    track(t, expected);
    if ((i + 1) % 200000 == 0) {
      const fpu::Tally& tally = driver.tally();
      std::printf("fp_fma: %llu random issued, %llu passed, %llu failed\n", static_cast<unsigned long long>(i + 1),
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

  if (reference_errors) {
    std::printf("fp_fma: fmaf(a, b, -0) differed from a * b %llu times\n",
                static_cast<unsigned long long>(reference_errors));
  }
  coverage.print("fp_fma");
  fpu::Tally tally = driver.tally();
  tally.failed += reference_errors;
  return fpu::finish("fp_fma", tally);
}
