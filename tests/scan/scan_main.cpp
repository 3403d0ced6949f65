// Scan shift driver

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vscan_bench.h"
#include "verilated.h"

struct Chain {
  int index = 0;
  long length = 0;
  int parity = 0;
  std::string domain;
  std::vector<uint8_t> stream;
  long mismatches = 0;
  long first_mismatch = -1;
  long walk_out = -1;
  uint8_t flushed = 0;
};

static std::vector<Chain> read_chains(const char *path, bool &ok) {
  std::vector<Chain> chains;
  std::ifstream file(path);
  if (!file) {
    std::printf("scan sim: cannot read %s\n", path);
    ok = false;
    return chains;
  }
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string word, flops, parity, domain;
    Chain chain;
    fields >> word >> chain.index >> flops;
    if (word != "chain" || flops == "broken") {
      std::printf("scan sim: chain without a length in %s: %s\n", path, line.c_str());
      ok = false;
      continue;
    }
    fields >> chain.length >> parity >> chain.parity >> domain >> chain.domain;
    if (flops != "flops" || parity != "parity" || fields.fail()) {
      std::printf("scan sim: cannot parse '%s'\n", line.c_str());
      ok = false;
      continue;
    }
    if (chain.length <= 0) {
      std::printf("scan sim: chain %d has no flop\n", chain.index);
      ok = false;
    }
    chains.push_back(chain);
  }
  for (size_t i = 0; i < chains.size(); ++i) {
    if (chains[i].index != (int)i) {
      std::printf("scan sim: chain %d listed in place of chain %zu\n", chains[i].index, i);
      ok = false;
    }
  }
  return chains;
}

// Build the input stream of one chain
// Each load is exactly one chain length, so the bits of one load leave while
// the next goes in. The loads differ from chain to chain so that two chains
// that trade places show up.
static void build_stream(Chain &chain) {
  const long length = chain.length;
  std::vector<uint8_t> &bits = chain.stream;
  bits.assign(length, 0);
  bits.push_back(1);
  bits.insert(bits.end(), length, 0);
  for (long i = 0; i < length; ++i)
    bits.push_back((i + chain.index) & 1);
  for (long i = 0; i < length; ++i)
    bits.push_back(((i + chain.index) >> 1) & 1);
  uint32_t lfsr = 0xACE1u + 977u * (chain.index + 1);
  for (long i = 0; i < length; ++i) {
    lfsr = (lfsr >> 1) ^ (-(lfsr & 1u) & 0xD0000001u);
    bits.push_back(lfsr & 1);
  }
  bits.insert(bits.end(), length, 0);
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("scan sim: usage: %s CHAINS_FILE [verilator options]\n", argv[0]);
    return 2;
  }

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vscan_bench bench(&context);

  // read the expected chains
  bool ok = true;
  std::vector<Chain> chains = read_chains(argv[1], ok);
  if (!ok || chains.empty()) {
    std::printf("scan sim: FAIL, no usable chain list\n");
    return 1;
  }
  long cycles = 0;
  for (Chain &chain : chains) {
    build_stream(chain);
    if ((long)chain.stream.size() > cycles)
      cycles = chain.stream.size();
  }
  std::printf("scan sim: %zu chains, %ld shift cycles at 10 ns\n", chains.size(), cycles);

  // shift, sampling scan_out ahead of each rising edge
  // Bits come out one chain length after they go in, inverted by the chain
  // parity. The first length of output is the unknown start state.
  const auto started = std::chrono::steady_clock::now();
  bench.clk = 0;
  bench.scan_in = 0;
  bench.eval();
  long report_step = cycles / 10 > 0 ? cycles / 10 : 1;
  for (long cycle = 0; cycle < cycles; ++cycle) {
    uint32_t inputs = 0;
    for (const Chain &chain : chains) {
      uint8_t bit = cycle < (long)chain.stream.size() ? chain.stream[cycle] : 0;
      inputs |= (uint32_t)bit << chain.index;
    }
    bench.scan_in = inputs;
    context.timeInc(5);
    bench.clk = 0;
    bench.eval();

    uint32_t outputs = bench.scan_out;
    for (Chain &chain : chains) {
      if (cycle < chain.length)
        continue;
      long source = cycle - chain.length;
      uint8_t sent = source < (long)chain.stream.size() ? chain.stream[source] : 0;
      uint8_t seen = ((outputs >> chain.index) & 1) ^ chain.parity;
      if (seen != sent) {
        if (chain.first_mismatch < 0)
          chain.first_mismatch = cycle;
        ++chain.mismatches;
      }
      uint8_t raw = (outputs >> chain.index) & 1;
      if (cycle == chain.length)
        chain.flushed = raw;
      else if (raw != chain.flushed && chain.walk_out < 0)
        chain.walk_out = cycle - chain.length;
    }

    context.timeInc(5);
    bench.clk = 1;
    bench.eval();
    if ((cycle + 1) % report_step == 0)
      std::printf("scan sim: %ld of %ld cycles\n", cycle + 1, cycles);
    std::fflush(stdout);
  }
  const double seconds =
      std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  bench.final();

  // report each chain
  // The walking one enters after one chain length of zeros, so the cycle at
  // which scan_out first leaves its flushed value gives the length that the
  // netlist really has, whatever the parity.
  int passed = 0;
  int failed = 0;
  for (const Chain &chain : chains) {
    if (chain.mismatches == 0 && chain.walk_out == chain.length) {
      std::printf("chain %d: %ld flops, pass\n", chain.index, chain.length);
      ++passed;
    } else {
      std::printf("chain %d: %ld flops, fail (%ld of %ld bits wrong, first at cycle %ld; the walking one left after %ld cycles)\n",
                  chain.index, chain.length, chain.mismatches, cycles - chain.length,
                  chain.first_mismatch, chain.walk_out);
      ++failed;
    }
  }
  std::printf("scan sim: %ld cycles in %.1f s\n", cycles, seconds);
  std::printf("scan: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
