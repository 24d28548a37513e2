// Scan shift driver for the flush: one scan_in word a cycle, scan_out sampled before each rising edge
#include <cstdio>
#include <memory>

#include "Vscan_flush_top.h"
#include "verilated.h"

namespace {

constexpr uint64_t half_period_ps = 5000;

void set_clocks(Vscan_flush_top& top, uint8_t level) {
  top.core_clk = level;
  top.rx_clk0 = level;
  top.rx_clk1 = level;
  top.rx_clk2 = level;
  top.rx_clk3 = level;
  top.ring_clk = level;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s PATTERNS OBSERVED\n", argv[0]);
    return 2;
  }
  FILE* patterns = std::fopen(argv[1], "r");
  FILE* observed = std::fopen(argv[2], "w");
  if (patterns == nullptr || observed == nullptr) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vscan_flush_top>(context.get());

  set_clocks(*top, 0);
  top->eval();

  unsigned word = 0;
  unsigned cycles = 0;
  while (std::fscanf(patterns, "%x", &word) == 1) {
    top->scan_in = word;
    top->eval();
    std::fprintf(observed, "%02x\n", static_cast<unsigned>(top->scan_out));

    set_clocks(*top, 1);
    context->timeInc(half_period_ps);
    top->eval();

    set_clocks(*top, 0);
    context->timeInc(half_period_ps);
    top->eval();
    ++cycles;
  }

  top->final();
  std::fclose(patterns);
  if (std::fclose(observed) != 0 || cycles == 0) {
    std::fprintf(stderr, "no cycles written\n");
    return 2;
  }
  std::printf("shifted %u cycles\n", cycles);
  return 0;
}
