// ============================================================================
// unwrap_harness.cpp    Verilator driver, stimulus in and samples out
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <string>

#include "Vunwrap_bench.h"
#include "verilated.h"

static void set_angles(Vunwrap_bench& bench, const uint32_t* angles) {
  for (int word = 0; word < 3; ++word) {
    bench.angle[word] = 0;
  }
  for (int k = 0; k < 8; ++k) {
    for (int bit = 0; bit < 11; ++bit) {
      int position = 11 * k + bit;
      if ((angles[k] >> bit) & 1u) {
        bench.angle[position / 32] |= 1u << (position % 32);
      }
    }
  }
}

int main(int argc, char** argv) {
  if (argc != 3) {
    std::cerr << "usage: unwrap_harness STIMULUS SAMPLES\n";
    return 2;
  }
  std::ifstream stimulus(argv[1]);
  std::ofstream samples(argv[2]);
  if (!stimulus || !samples) {
    std::cerr << "cannot open stimulus or samples file\n";
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  Vunwrap_bench bench(context.get());

  // Stimulus row: reset clear run start enable delay slope angle0..7 amp
  std::string line;
  long rows = 0;
  while (std::getline(stimulus, line)) {
    std::istringstream fields(line);
    unsigned reset, clear, run, start, enable, delay, slope;
    uint32_t angles[8];
    unsigned long long amp;
    fields >> reset >> clear >> run >> start >> enable >> delay >> slope;
    for (int k = 0; k < 8; ++k) {
      fields >> angles[k];
    }
    fields >> std::hex >> amp;
    if (!fields) {
      std::cerr << "bad stimulus row " << rows << "\n";
      return 2;
    }

    bench.clk = 0;
    bench.clk_path = 0;
    bench.reset = reset;
    bench.clear = clear;
    bench.run = run;
    bench.start = start;
    bench.delay_cycles = delay;
    bench.slope_limit = slope;
    set_angles(bench, angles);
    bench.amp_code = amp;
    bench.eval();

    bench.clk = 1;
    bench.clk_path = enable;
    bench.eval();

    char text[64];
    std::snprintf(text, sizeof text, "%016llx %016llx %016llx\n",
                  static_cast<unsigned long long>(bench.phase_code),
                  static_cast<unsigned long long>(bench.dac_phase),
                  static_cast<unsigned long long>(bench.dac_amp));
    samples << text;
    ++rows;
  }
  bench.final();
  std::cout << "rows " << rows << "\n";
  return 0;
}
