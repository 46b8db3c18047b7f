// Clock of the full-size flash testbench

#include <memory>
#include "verilated.h"
#include "Vtb_flash_full.h"

// Toggle clk_eth here rather than from a delay in the testbench, which runs about 1.5 times
// faster in Verilator's timing mode.
int main(int argc, char** argv) {
  const uint64_t half_period_ps = 4000;
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  const std::unique_ptr<Vtb_flash_full> top{new Vtb_flash_full{context.get()}};

  uint64_t edge = half_period_ps;
  top->clk_eth = 0;
  top->eval();
  while (!context->gotFinish()) {
    // delays of the testbench and the flash model that fall before the next edge
    while (top->eventsPending() && top->nextTimeSlot() < edge && !context->gotFinish()) {
      context->time(top->nextTimeSlot());
      top->eval();
    }
    if (context->gotFinish()) break;

    context->time(edge);
    top->clk_eth = !top->clk_eth;
    top->eval();
    edge += half_period_ps;
  }
  top->final();
  return 0;
}
