#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto top = std::make_unique<Vpower_bench>(context.get());

  std::string saif_file = "activity.saif";
  const char* match = context->commandArgsPlusMatch("power_saif=");
  if (match[0] != '\0') saif_file = match + std::strlen("+power_saif=");

  // activity is traced only while the bench holds the window open
  // every bit that is high when the file opens counts one toggle, which raised the idle power of the
  // synthesized netlists by 0.9%
  VerilatedSaifC trace;
  top->trace(&trace, 99);
  bool opened = false;
  bool closed = false;
  uint64_t window_start = 0;

  while (!context->gotFinish()) {
    top->eval();
    if (!opened && top->window) {
      trace.open(saif_file.c_str());
      window_start = context->time();
      opened = true;
    }
    if (opened && !closed) {
      // times count from the window's start, as the duration of the file is taken from them
      trace.dump(context->time() - window_start);
      if (!top->window) {
        trace.close();
        closed = true;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  top->final();
  if (!context->gotFinish()) {
    std::printf("power_main: the simulation ran out of events before $finish\n");
    return 1;
  }
  if (!closed) {
    std::printf("power_main: no complete window was traced\n");
    return 1;
  }
  std::printf("power_main: activity written to %s\n", saif_file.c_str());
  return 0;
}
