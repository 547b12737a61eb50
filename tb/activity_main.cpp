// Simulation loop of the activity runs, with the VCD open only inside the window of activity_window.
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpma_chip_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static int requested = -1;

extern "C" void activity_dump(int recording) { requested = recording; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string argument = context->commandArgsPlusMatch("vcd=");
    if (argument.empty()) {
        std::fprintf(stderr, "ACTIVITY FAIL: no +vcd=FILE given\n");
        return 2;
    }
    const std::string path = argument.substr(std::strlen("+vcd="));

    // The model's trace is attached before the first evaluation and opened later.
    const std::unique_ptr<Vpma_chip_tb> top{new Vpma_chip_tb{context.get(), ""}};
    VerilatedVcdC trace;
    top->trace(&trace, 99);

    // SIMULATION
    enum { BEFORE, RECORDING, CLOSED } state = BEFORE;
    while (!context->gotFinish()) {
        top->eval();
        if (state == BEFORE && requested == 1) {
            trace.open(path.c_str());
            state = RECORDING;
        }
        if (state == RECORDING) {
            trace.dump(context->time());
            if (requested == 0) {
                trace.close();
                state = CLOSED;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (!context->gotFinish()) {
        std::fprintf(stderr, "ACTIVITY FAIL: the simulation ran out of events before $finish\n");
        return 1;
    }
    if (state != CLOSED) {
        if (state == RECORDING) trace.close();
        std::fprintf(stderr, "ACTIVITY FAIL: the window %s\n", state == BEFORE ? "never opened" : "never closed");
        return 1;
    }
    return 0;
}
