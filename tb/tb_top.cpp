#include "bench.h"
#include "fault.h"
#include "scenarios.h"

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <sstream>

using namespace tb;

static void usage() {
    std::printf("usage: tb_top [--seed N] [--smoke | --full | --run a,b,c] [--list] [--no-drift] [--verbose] [--spi-mhz F]\n");
}

int main(int argc, char** argv) {
    Options options;
    std::string set = "smoke";
    std::vector<std::string> names;
    std::string dump;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc) {
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (arg == "--smoke" || arg == "--full") {
            set = arg.substr(2);
        } else if (arg == "--run" && i + 1 < argc) {
            std::stringstream list(argv[++i]);
            std::string name;
            while (std::getline(list, name, ','))
                names.push_back(name);
            set = "named";
        } else if (arg == "--random-state") {
            options.random_state = true;
        } else if (arg == "--no-drift") {
            options.drift = false;
        } else if (arg == "--verbose") {
            options.verbose = true;
        } else if (arg == "--spi-mhz" && i + 1 < argc) {
            options.spi_mhz = std::atof(argv[++i]);
        } else if (arg == "--list") {
            for (const Scenario& scenario : scenarios())
                std::printf("%s%s\n", scenario.name.c_str(), scenario.smoke ? " smoke" : "");
            return 0;
        } else if (arg == "--dump" && i + 1 < argc) {
            dump = argv[++i];
        } else if (arg == "--sites") {
            set = "sites";
        } else if (arg.rfind("+verilator", 0) == 0) {
            continue;
        } else {
            usage();
            return 2;
        }
    }

    // a scenario named power_up_* takes the place of power_up, so it runs only first and by name
    auto replaces_power_up = [](const std::string& name) { return name.rfind("power_up_", 0) == 0; };
    std::vector<Scenario> selected;
    for (const Scenario& scenario : scenarios())
        if ((set == "full" && !replaces_power_up(scenario.name)) || (set == "smoke" && scenario.smoke))
            selected.push_back(scenario);
    for (const std::string& name : names) {
        bool found = false;
        for (const Scenario& scenario : scenarios())
            found |= scenario.name == name && (selected.push_back(scenario), true);
        if (!found) {
            std::printf("no scenario %s\n", name.c_str());
            return 2;
        }
    }
    if (set != "sites" && (selected.empty() || (selected.front().name != "power_up" &&
                                                !replaces_power_up(selected.front().name))))
        selected.insert(selected.begin(), scenarios().front());
    for (size_t i = 1; i < selected.size(); i++)
        if (replaces_power_up(selected[i].name)) {
            std::printf("%s must be the first scenario of its simulation\n", selected[i].name.c_str());
            return 2;
        }

    Verilated::commandArgs(argc, argv);
    std::printf("seed %llu, %zu scenarios\n", (unsigned long long)options.seed, selected.size());
    Bench bench(options);

    if (set == "sites") {
        for (const auto* group : {&fault_sites().registers, &fault_sites().rams, &fault_sites().codes})
            for (const FaultSite& site : *group)
                std::printf("%2d %5d x %3d %s\n", site.unit, site.depth, site.width, site.name.c_str());
        for (const char* name : {"TOP.tap_top.core_rst", "TOP.tap_top.tx_rst", "TOP.tap_top.sram_rst",
                                 "TOP.tap_top.tap[0].rx_rst", "TOP.tap_top.buffer.reserve.available_q"})
            std::printf("probe %s: %s\n", name, bench.have_probe(name) ? "found" : "missing");
        return 0;
    }

    int passed = 0, failed = 0;
    for (const Scenario& scenario : selected) {
        auto wall = std::chrono::steady_clock::now();
        uint64_t start_ps = bench.now();
        uint64_t contention = bench.sram.contention + bench.sram.partial_drive + bench.sram.burst_loads;
        uint64_t short_gaps = bench.monitor_sink.short_gaps + bench.capture_sink.short_gaps;
        bench.failures.clear();
        std::printf("RUN %s at %.3f ms\n", scenario.name.c_str(), start_ps * 1e-9);
        std::fflush(stdout);
        if (bench.stopped)
            bench.failures.push_back("not run, an assertion stopped the simulation in an earlier scenario");
        else if (bench.fatal)
            bench.failures.push_back("not run, the power-up sequence did not complete");
        else
            scenario.run(bench);
        if (bench.sram.contention + bench.sram.partial_drive + bench.sram.burst_loads != contention)
            bench.failures.push_back("SRAM bus misuse, see the SRAM lines below");
        if (bench.monitor_sink.short_gaps + bench.capture_sink.short_gaps != short_gaps)
            bench.failures.push_back("an output left less than 12 byte times between frames");
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
        if (bench.failures.empty()) {
            passed++;
            std::printf("PASS %s (%.1f us simulated, %.0f s)\n", scenario.name.c_str(),
                        (bench.now() - start_ps) * 1e-6, seconds);
        } else {
            failed++;
            std::printf("FAIL %s (%.1f us simulated, %.0f s)\n", scenario.name.c_str(),
                        (bench.now() - start_ps) * 1e-6, seconds);
            for (size_t i = 0; i < bench.failures.size() && i < 60; i++)
                std::printf("  %s\n", bench.failures[i].c_str());
            if (bench.failures.size() > 60)
                std::printf("  ... %zu more\n", bench.failures.size() - 60);
        }
        std::fflush(stdout);
    }

    std::printf("clocks: taps drifted between");
    for (const auto& source : bench.tap)
        std::printf(" [%.0f,%.0f]", source->clock.low_ppm, source->clock.high_ppm);
    std::printf(" ppm\n");
    std::printf("SRAM: %llu reads, %llu writes, %llu contention cycles, %llu partly driven writes\n",
                (unsigned long long)bench.sram.reads, (unsigned long long)bench.sram.writes,
                (unsigned long long)bench.sram.contention, (unsigned long long)bench.sram.partial_drive);
    for (const auto& message : bench.sram.messages)
        std::printf("  %s\n", message.c_str());
    std::printf("outputs: monitor %d frames, capture %d, short inter-frame gaps %llu and %llu\n",
                bench.monitor.matched, bench.capture.matched, (unsigned long long)bench.monitor_sink.short_gaps,
                (unsigned long long)bench.capture_sink.short_gaps);
    std::printf("%llu evaluations over %.3f ms simulated\n", (unsigned long long)bench.evaluations,
                bench.now() * 1e-9);
    if (!dump.empty()) {
        FILE* file = std::fopen(dump.c_str(), "w");
        for (const auto& frame : bench.sent)
            std::fprintf(file, "%d %d %.3f %s\n", frame->id, frame->port, frame->sfd_ps * 1e-6,
                         hex(frame->bytes.data(), frame->bytes.size(), 4096).c_str());
        std::fclose(file);
    }
#if VM_COVERAGE
    // coverage build only, into coverage.dat of the working folder
    bench.context->coveragep()->write();
#endif
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
