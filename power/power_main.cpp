// Workload activity by window

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vdpb_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

struct Window {
    std::string name;
    uint64_t from = 0;
    uint64_t to = 0;
    bool open = false;
    bool closed = false;
    std::unique_ptr<VerilatedSaifC> trace;
    std::unique_ptr<VerilatedSaifC> probe;
};

const char* const SCOPE = "dpb_tb.dut";

// Parse +power_window=NAME,FROM_NS,TO_NS arguments.
std::vector<Window> parseWindows(int argc, char** argv, std::string& directory) {
    std::vector<Window> windows;
    const std::string windowKey = "+power_window=";
    const std::string directoryKey = "+power_dir=";
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg.rfind(directoryKey, 0) == 0) {
            directory = arg.substr(directoryKey.size());
            continue;
        }
        if (arg.rfind(windowKey, 0) != 0) continue;
        const std::string value = arg.substr(windowKey.size());
        const size_t first = value.find(',');
        const size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power harness: bad window %s\n", value.c_str());
            std::exit(2);
        }
        Window window;
        window.name = value.substr(0, first);
        // Times are in ns; the bench's precision is 1 ps.
        window.from = static_cast<uint64_t>(std::atof(value.substr(first + 1, second - first - 1).c_str()) * 1000.0);
        window.to = static_cast<uint64_t>(std::atof(value.substr(second + 1).c_str()) * 1000.0);
        if (window.to <= window.from) {
            std::fprintf(stderr, "power harness: window %s ends before it starts\n", window.name.c_str());
            std::exit(2);
        }
        windows.push_back(std::move(window));
    }
    return windows;
}

std::unique_ptr<VerilatedSaifC> attachTrace(Vdpb_tb& top, const std::string& path) {
    std::unique_ptr<VerilatedSaifC> trace{new VerilatedSaifC};
    trace->dumpvars(99, SCOPE);
    top.trace(trace.get(), 99);
    trace->open(path.c_str());
    return trace;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vdpb_tb>(context.get(), "");

    std::string directory = ".";
    std::vector<Window> windows = parseWindows(argc, argv, directory);

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        for (Window& window : windows) {
            // Open the window's trace at its first time step. A trace counts a toggle for
            // every bit that is high when it opens, so a probe opened and closed at the
            // same step records those bits, to be taken off afterwards.
            if (!window.open && now >= window.from) {
                window.open = true;
                std::printf("power harness: %s window opens at %.3f ns\n", window.name.c_str(), now / 1000.0);
                std::fflush(stdout);
                window.trace = attachTrace(*top, directory + "/" + window.name + ".trace.saif");
                window.probe = attachTrace(*top, directory + "/" + window.name + ".probe.saif");
                window.probe->dump(now);
                window.probe->close();
            }

            // close the trace at the window's end
            if (window.open && !window.closed) {
                window.trace->dump(now);
                if (now >= window.to) {
                    window.trace->close();
                    window.closed = true;
                    std::printf("power harness: %s window closes at %.3f ns\n", window.name.c_str(), now / 1000.0);
                    std::fflush(stdout);
                }
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // A window that never closed has no valid activity.
    int unfinished = 0;
    for (Window& window : windows) {
        if (!window.closed) {
            std::printf("power harness: %s window did not close before the run ended\n", window.name.c_str());
            ++unfinished;
        }
    }
    return unfinished ? 1 : 0;
}
