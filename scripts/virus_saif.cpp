// Bench main for the hand-off activity: runs tpg_tb and writes a SAIF of one time window
//
// Plusargs: +saif_file=PATH +saif_from_ns=T0 +saif_to_ns=T1, besides the bench's own.
// Times in the SAIF count from T0, so its DURATION is the window's length.

#include "Vtpg_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string found = context->commandArgsPlusMatch(name);
    if (found.empty()) {
        fprintf(stderr, "virus_saif: +%s= is missing\n", name);
        exit(2);
    }
    return found.substr(strlen(name) + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vtpg_tb>(context.get());

    // Window in the simulator's time unit
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string path = plusarg(context.get(), "saif_file");
    const uint64_t from = std::llround(std::atof(plusarg(context.get(), "saif_from_ns").c_str()) * per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(context.get(), "saif_to_ns").c_str()) * per_ns);
    if (to <= from) {
        fprintf(stderr, "virus_saif: the window ends before it starts\n");
        return 2;
    }

    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    bool opened = false;
    bool closed = false;

    // The state at T0 is the state after the last time slot before it. Note
    // that the SAIF writer counts one transition on every bit that is 1 there.
    bench->eval();
    while (!context->gotFinish() && bench->eventsPending()) {
        const uint64_t next = bench->nextTimeSlot();
        if (!opened && next > from) {
            saif.open(path.c_str());
            saif.dump(0);
            opened = true;
        }
        if (opened && !closed && next > to) {
            saif.dump(to - from);
            saif.close();
            closed = true;
        }
        context->time(next);
        bench->eval();
        if (opened && !closed) {
            saif.dump(next - from);
        }
    }
    bench->final();

    // The sign-off gives the window's end in whole ns, and the bench may
    // finish in the last nanosecond before it. The window then ends with
    // the run.
    const uint64_t end = context->time();
    if (opened && !closed && end + per_ns >= to) {
        saif.close();
        closed = true;
    }
    if (!closed) {
        fprintf(stderr, "virus_saif: the run ended at %.3f ns, before the window's end\n", end / per_ns);
        return 1;
    }
    return 0;
}
