// Simulation loop of hic_power_tb that writes one SAIF file per window segment
#include "Vhic_power_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vhic_power_tb> top{new Vhic_power_tb{context.get(), "TOP"}};

    // Without +saif_prefix the run only prints its figures.
    const std::string prefix_arg = context->commandArgsPlusMatch("saif_prefix=");
    const std::string prefix = prefix_arg.empty() ? "" : prefix_arg.substr(std::string("+saif_prefix=").size());

    // Verilator's SAIF writer counts from the time a file is opened and cannot be paused, so every
    // window boundary closes the file and opens a new one. The first dump into a new file counts a
    // rise on every bit that is high, so a file that is opened and closed at the window's start
    // (segment 0) records those bits, and the window script takes them back out.
    std::unique_ptr<VerilatedSaifC> saif;
    int opened = 0;
    auto open_next = [&]() {
        saif.reset(new VerilatedSaifC);
        top->trace(saif.get(), 99);
        saif->open((prefix + std::to_string(opened) + ".saif").c_str());
        saif->dump(context->time());
        ++opened;
    };

    unsigned segment = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (saif) saif->dump(context->time());
        if (top->segment != segment && !prefix.empty()) {
            if (saif) {
                saif->close();
                saif.reset();
            } else if (top->window_open) {
                open_next();
                saif->close();
            }
            if (top->window_open) open_next();
        }
        segment = top->segment;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (saif) saif->close();
    top->final();
    std::printf("SAIF files %d\n", opened);
    if (!context->gotFinish()) {
        std::printf("SIMULATION ERROR no events left before $finish\n");
        return 1;
    }
    return context->gotError() ? 1 : 0;
}
