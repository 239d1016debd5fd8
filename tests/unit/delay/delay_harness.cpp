// ============================================================================
// delay_harness.cpp    Verilator driver, stimulus in and samples out
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <string>

#include "Vdelay_bench.h"
#include "verilated.h"

static bool set_amp(Vdelay_bench& bench, const std::string& text) {
  if (text.size() != 32) {
    return false;
  }
  for (int word = 0; word < 4; ++word) {
    std::string part = text.substr(24 - 8 * word, 8);
    bench.amp[word] = static_cast<uint32_t>(std::stoul(part, nullptr, 16));
  }
  return true;
}

int main(int argc, char** argv) {
  if (argc < 3) {
    std::cerr << "usage: delay_harness STIMULUS SAMPLES [+verilator+...]\n";
    return 2;
  }
  std::ifstream stimulus(argv[1]);
  std::ofstream samples(argv[2]);
  if (!stimulus || !samples) {
    std::cerr << "cannot open stimulus or samples file\n";
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Vdelay_bench bench(context.get());

  // Stimulus row: reset clear run enable Dc Ds mu, nine BIST fields, amp
  std::string line;
  long rows = 0;
  while (std::getline(stimulus, line)) {
    std::istringstream fields(line);
    unsigned reset, clear, run, enable, cycles, offset, fraction;
    unsigned active, write, read, waddr, raddr, data, check, expect, bist_clear;
    std::string amp;
    fields >> reset >> clear >> run >> enable >> cycles >> offset >> fraction;
    fields >> active >> write >> read >> waddr >> raddr >> data >> check >> expect >> bist_clear;
    fields >> amp;
    if (!fields || !set_amp(bench, amp)) {
      std::cerr << "bad stimulus row " << rows << "\n";
      return 2;
    }

    bench.clk_path = 0;
    bench.clk_ram = 0;
    bench.reset = reset;
    bench.clear = clear;
    bench.run = run;
    bench.delay_cycles = cycles;
    bench.delay_samples = offset;
    bench.delay_fraction = fraction;
    bench.bist_active = active;
    bench.bist_write = write;
    bench.bist_read = read;
    bench.bist_waddr = waddr;
    bench.bist_raddr = raddr;
    bench.bist_data = data;
    bench.bist_check = check;
    bench.bist_expect = expect;
    bench.bist_clear = bist_clear;
    bench.eval();

    bench.clk_path = enable;
    bench.clk_ram = 1;
    bench.eval();

    char text[64];
    std::snprintf(text, sizeof text, "%016llx %x\n",
                  static_cast<unsigned long long>(bench.amp_code),
                  static_cast<unsigned>(bench.bist_fail));
    samples << text;
    ++rows;
  }
  bench.final();
  std::cout << "rows " << rows << "\n";
  return 0;
}
