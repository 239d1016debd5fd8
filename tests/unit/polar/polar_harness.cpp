// ============================================================================
// polar_harness.cpp    Verilator driver for dpc_polar, rows in and out
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <string>

#include "Vdpc_polar.h"
#include "verilated.h"

static void set_lanes(VlWide<4>& bus, const uint32_t* values) {
  for (int word = 0; word < 4; ++word) {
    bus[word] = 0;
  }
  for (int k = 0; k < 8; ++k) {
    bus[k / 2] |= (values[k] & 0xFFFFu) << (16 * (k % 2));
  }
}

static uint32_t angle_lane(const VlWide<3>& bus, int k) {
  uint32_t value = 0;
  for (int bit = 0; bit < 11; ++bit) {
    int position = 11 * k + bit;
    value |= ((bus[position / 32] >> (position % 32)) & 1u) << bit;
  }
  return value;
}

int main(int argc, char** argv) {
  if (argc != 3) {
    std::cerr << "usage: polar_harness STIMULUS SAMPLES\n";
    return 2;
  }
  std::ifstream stimulus(argv[1]);
  std::ofstream samples(argv[2]);
  if (!stimulus || !samples) {
    std::cerr << "cannot open stimulus or samples file\n";
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  Vdpc_polar polar(context.get());
  polar.scan_en = 0;
  polar.bist_active = 0;
  polar.bist_write = 0;
  polar.bist_read = 0;
  polar.bist_addr = 0;
  polar.bist_data = 0;
  polar.bist_check = 0;
  polar.bist_expect = 0;
  polar.bist_clear = 0;

  // Row: reset clear run enable table_write table_addr table_data i0..i7 q0..q7 (hex)
  std::string line;
  long rows = 0;
  while (std::getline(stimulus, line)) {
    std::istringstream fields(line);
    unsigned reset, clear, run, enable, table_write, table_addr;
    uint32_t table_data;
    uint32_t i_values[8];
    uint32_t q_values[8];
    fields >> std::hex >> reset >> clear >> run >> enable >> table_write >> table_addr >> table_data;
    for (int k = 0; k < 8; ++k) {
      fields >> i_values[k];
    }
    for (int k = 0; k < 8; ++k) {
      fields >> q_values[k];
    }
    if (!fields) {
      std::cerr << "bad stimulus row " << rows << "\n";
      return 2;
    }

    polar.clk = 0;
    polar.clk_ram = 0;
    polar.reset = reset;
    polar.clear = clear;
    polar.run = run;
    polar.table_write = table_write;
    polar.table_addr = table_addr;
    polar.table_data = table_data;
    set_lanes(polar.fir_i, i_values);
    set_lanes(polar.fir_q, q_values);
    polar.eval();

    // clk stands for the gated clk_path, so it only rises when enabled
    polar.clk = enable;
    polar.clk_ram = 1;
    polar.eval();

    char text[32];
    for (int k = 0; k < 8; ++k) {
      uint32_t amp = (polar.amp[k / 2] >> (16 * (k % 2))) & 0xFFFFu;
      std::snprintf(text, sizeof text, "%04x ", amp);
      samples << text;
    }
    for (int k = 0; k < 8; ++k) {
      std::snprintf(text, sizeof text, "%03x ", angle_lane(polar.angle, k));
      samples << text;
    }
    std::snprintf(text, sizeof text, "%02x\n", static_cast<unsigned>(polar.bist_fail));
    samples << text;
    ++rows;
  }
  polar.final();
  std::cout << "rows " << rows << "\n";
  return 0;
}
