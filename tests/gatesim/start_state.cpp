#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "svdpi.h"
#include "verilated.h"

namespace {

// START GENERATOR
struct Start {
  bool ones = false;
  uint64_t seed = 0;
  std::mt19937_64 generator;
  uint64_t flops = 0;
  uint64_t flop_ones = 0;
  uint64_t latches = 0;
  uint64_t latch_ones = 0;
  uint64_t words = 0;
  uint64_t word_bits = 0;
  uint64_t word_ones = 0;
  uint64_t full_words = 0;
  uint64_t outputs = 0;
  uint64_t output_ones = 0;
};

std::string plusarg(const char* name) {
  std::string match = Verilated::commandArgsPlusMatch(name);
  std::string prefix = std::string("+") + name;
  if (match.compare(0, prefix.size(), prefix) != 0)
    return "";
  return match.substr(prefix.size());
}

// The start is read from the plusargs on first use, because the cells' initial blocks run in no set order
Start& start() {
  static Start* state = nullptr;
  if (state != nullptr)
    return *state;
  state = new Start;

  std::string kind = plusarg("gatesim_start=");
  if (kind == "ones") {
    state->ones = true;
  } else if (kind != "random") {
    std::fprintf(stderr, "gatesim: FAIL, +gatesim_start=random or +gatesim_start=ones is required\n");
    std::exit(2);
  }

  std::string seed = plusarg("gatesim_seed=");
  if (!state->ones && seed.empty()) {
    std::fprintf(stderr, "gatesim: FAIL, a random start needs +gatesim_seed=N\n");
    std::exit(2);
  }
  if (!seed.empty())
    state->seed = std::strtoull(seed.c_str(), nullptr, 10);
  state->generator.seed(state->seed);
  return *state;
}

uint64_t draw(int width) {
  Start& state = start();
  uint64_t mask = width >= 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
  if (state.ones)
    return mask;
  return state.generator() & mask;
}

}  // namespace

// CELLS AND MEMORY WORDS
extern "C" svBit gatesim_flop_start() {
  uint64_t value = draw(1);
  start().flops++;
  start().flop_ones += value;
  return svBit(value);
}

extern "C" svBit gatesim_latch_start() {
  uint64_t value = draw(1);
  start().latches++;
  start().latch_ones += value;
  return svBit(value);
}

extern "C" unsigned long long gatesim_word_start(int width) {
  uint64_t value = draw(width);
  int ones = __builtin_popcountll(value);
  start().words++;
  start().word_bits += width;
  start().word_ones += ones;
  if (ones == width)
    start().full_words++;
  return value;
}

// The macro's read register starts like a flop
extern "C" unsigned long long gatesim_output_start(int width) {
  uint64_t value = draw(width);
  start().outputs++;
  start().output_ones += __builtin_popcountll(value);
  return value;
}

// REPORT
extern "C" void gatesim_start_report() {
  Start& state = start();
  if (state.ones)
    std::printf("gatesim: start all ones\n");
  else
    std::printf("gatesim: start random, seed %llu\n", (unsigned long long)state.seed);
  std::printf("gatesim: flops %llu ones %llu\n", (unsigned long long)state.flops, (unsigned long long)state.flop_ones);
  std::printf("gatesim: latches %llu ones %llu\n", (unsigned long long)state.latches,
              (unsigned long long)state.latch_ones);
  std::printf("gatesim: memory words %llu bits %llu ones %llu full %llu\n", (unsigned long long)state.words,
              (unsigned long long)state.word_bits, (unsigned long long)state.word_ones,
              (unsigned long long)state.full_words);
  std::printf("gatesim: memory outputs %llu ones %llu\n", (unsigned long long)state.outputs,
              (unsigned long long)state.output_ones);
  std::fflush(stdout);
}
