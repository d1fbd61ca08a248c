#include "scenarios.h"

#include "traffic.h"

#include "Vtap_top.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <optional>
#include <regex>
#include <set>

namespace tb {

namespace {

Catalogue catalogue;
Counters power_up_counters;
uint32_t free_cells_at_reset = 0;
bool have_free_probe = false;

const char* const free_probe = "TOP.tap_top.buffer.reserve.available_q";

}

void fail(Bench& bench, const char* format, ...) __attribute__((format(printf, 2, 3)));
void fail(Bench& bench, const char* format, ...) {
    char text[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    bench.failures.push_back(text);
}

void note(const char* format, ...) __attribute__((format(printf, 1, 2)));
void note(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("  ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

std::string reset_probe(int domain) {
    if (domain < 8)
        return "TOP.tap_top.tap[" + std::to_string(domain) + "].rx_rst";
    if (domain == Domain::tx)
        return "TOP.tap_top.tx_rst";
    if (domain == Domain::sram)
        return "TOP.tap_top.sram_rst";
    return "TOP.tap_top.core_rst";
}

Checkpoint checkpoint(Bench& bench) {
    Checkpoint point;
    point.counters = bench.cached_counters();
    point.expected = bench.expected;
    point.monitor = bench.monitor.matched;
    point.capture = bench.capture.matched;
    point.cut = bench.monitor.cut + bench.capture.cut;
    point.monitor_lost = bench.monitor.lost;
    point.capture_lost = bench.capture.lost;
    point.monitor_wire = bench.monitor_sink.frames;
    bench.monitor.max_latency_ps = 0;
    point.capture_wire = bench.capture_sink.frames;
    return point;
}

// compares the counters gained since `start` with what the model expects
Counters check_counters(Bench& bench, const Checkpoint& start, const Allow& allow) {
    // after a stop nothing is read, and the stop is the failure
    if (bench.stopped)
        return Counters();
    Counters delta = bench.counters() - start.counters;
    const Expected& now = bench.expected;
    const Expected& then = start.expected;

    for (int n = 0; n < taps; n++) {
        const auto& got = delta.port[size_t(n)];
        uint32_t good = now.reason[n][0] - then.reason[n][0];
        uint32_t fcs = now.reason[n][1] - then.reason[n][1];
        uint32_t length = now.reason[n][2] - then.reason[n][2];
        uint32_t rx_error = now.reason[n][3] - then.reason[n][3];
        uint32_t ambiguous = now.ambiguous[n] - then.ambiguous[n];
        if ((allow.loose_ports >> n) & 1) {
            if (got[0] > good || got[1] > fcs || got[3] > rx_error)
                fail(bench, "port %d counts more frames than were sent: good %u/%u FCS %u/%u RX_ER %u/%u", n,
                     got[0], good, got[1], fcs, got[3], rx_error);
            continue;
        }
        bool errors_fit = got[1] >= fcs && got[2] + ambiguous >= length && got[2] <= length &&
                          got[1] + got[2] + got[3] == fcs + length + rx_error && got[3] >= rx_error &&
                          got[3] <= rx_error + ambiguous && got[1] <= fcs + ambiguous;
        if (got[0] != good || !errors_fit)
            fail(bench,
                 "port %d counters: good %u (model %u), FCS %u (%u), length %u (%u), RX_ER %u (%u), %u runts "
                 "too short for an FCS",
                 n, got[0], good, got[1], fcs, got[2], length, got[3], rx_error, ambiguous);
        uint32_t header_drops = allow.header_drops[size_t(n)] + now.header_drops[n] - then.header_drops[n];
        if (got[4] || got[5] != header_drops)
            fail(bench, "port %d: %u FIFO overflow drops and %u header drops (%u expected)", n, got[4], got[5],
                 header_drops);
        if (!allow.losses && got[6] != good)
            fail(bench, "port %d released %u frames from its FIFO, %u were good", n, got[6], good);
        if (!((allow.congestion >> n) & 1) && got[8])
            fail(bench, "port %d: %u congestion drops", n, got[8]);
    }

    uint32_t lookups = now.lookups - then.lookups, misses = now.misses - then.misses;
    if (!allow.loose_ports && !allow.losses && (delta.lookup[0] != lookups || delta.lookup[1] != misses))
        fail(bench, "lookups %u (model %u), misses %u (model %u)", delta.lookup[0], lookups, delta.lookup[1], misses);
    if (!allow.lookup_errors && delta.lookup[2])
        fail(bench, "%u lookup errors", delta.lookup[2]);
    if (delta.lookup[8])
        fail(bench, "%u table sweeps still running at the one-second tick", delta.lookup[8]);

    uint32_t monitor = uint32_t(bench.monitor.matched - start.monitor);
    uint32_t capture = uint32_t(bench.capture.matched - start.capture);
    if (!allow.cut_frames && (delta.egress[0][0] != monitor || delta.egress[1][0] != capture))
        fail(bench,
             "egress counts %u monitor and %u capture frames, %u and %u were matched, %llu and %llu decoded on "
             "the pins; buffer sent %u and %u, %u late, %u discards freed",
             delta.egress[0][0], delta.egress[1][0], monitor, capture,
             (unsigned long long)(bench.monitor_sink.frames - start.monitor_wire),
             (unsigned long long)(bench.capture_sink.frames - start.capture_wire), delta.buffer[11], delta.buffer[12],
             delta.merge[1], delta.buffer[10]);
    for (int s = 0; s < 2; s++)
        if (allow.inverted[size_t(s)] >= 0 && delta.egress[size_t(s)][2] != uint32_t(allow.inverted[size_t(s)]))
            fail(bench, "egress %d counted %u frames sent with an inverted FCS, %d expected", s, delta.egress[size_t(s)][2],
                 allow.inverted[size_t(s)]);
    for (size_t u = 0; u < 15; u++) {
        uint32_t injected = allow.uncorrectable[u] + now.uncorrectable[u] - then.uncorrectable[u];
        if (delta.uncorrectable[u] != injected)
            fail(bench, "unit %zu counted %u uncorrectable words, %u were injected", u, delta.uncorrectable[u],
                 injected);
    }
    return delta;
}

void settle(Bench& bench) {
    bench.drain();
    if (!bench.stopped)
        bench.finish_checks();
}

namespace {

const std::vector<int> trunc_lengths = {64, 65, 68, 96, 128, 200, 256, 511, 1000, 1500, 1535, 1536};

Flow flow_with_buckets(Random& random, uint32_t bucket, bool either) {
    for (;;) {
        Flow flow = random_flow(random);
        if (flow.hash.bucket0 == bucket || (either && flow.hash.bucket1 == bucket))
            return flow;
    }
}

// scenarios

void power_up(Bench& bench) {
    bool ready = bench.wait_for(
        [&] {
            bench.run_for(400 * us);
            return (bench.read(reg::status) & 1) != 0;
        },
        20000 * us);
    if (!ready) {
        fail(bench, "STATUS never showed the table ready (%.2f ms)", bench.now() * 1e-9);
        bench.fatal = true;
        return;
    }
    note("table ready by %.2f ms, %llu SRAM writes", bench.now() * 1e-9, (unsigned long long)bench.sram.writes);

    uint32_t id = bench.read(reg::id);
    if (id != 0x54410100)
        fail(bench, "ID reads %08X", id);

    // clock presence and link status need a few windows of the clock monitor
    bench.run_for(20 * us);
    uint32_t status = bench.read(reg::status);
    note("STATUS %08X", status);
    if ((status & 0xFFFF) != 0xFFFF)
        fail(bench, "STATUS %08X, every bit of [15:0] should be set", status);

    // every entry of the cleared table is a valid empty codeword
    uint32_t bad = 0;
    for (uint32_t index = 0; index < uint32_t(flowhash::FlowTable::slots); index++) {
        flowhash::Code fixed;
        flowhash::Code code = flowhash::sram_code(bench.sram.memory[flowhash::sram_address(index, 0)],
                                                  bench.sram.memory[flowhash::sram_address(index, 1)]);
        if (flowhash::secded_decode(code, fixed) != flowhash::Decode::clean ||
            flowhash::entry_action(code.data) != flowhash::action_invalid)
            bad++;
    }
    if (bad)
        fail(bench, "%u table entries are not empty codewords after the clear", bad);

    have_free_probe = bench.have_probe(free_probe);
    if (have_free_probe)
        free_cells_at_reset = bench.probe(free_probe) & 0xFFF;

    // configuration and the flow catalogue
    Config config;
    for (size_t i = 0; i < 12; i++)
        config.trunc_length[i] = trunc_lengths[i];
    bench.set_config(config);
    auto read_back = bench.read(reg::trunc_length, 12);
    for (size_t i = 0; i < 12; i++)
        if (read_back[i] != uint32_t(trunc_lengths[i]))
            fail(bench, "TRUNC_LENGTH%zu reads %u", i, read_back[i]);

    for (int i = 0; i < 3; i++) {
        catalogue.drop.push_back(random_flow(bench.random));
        catalogue.mirror.push_back(random_flow(bench.random));
        catalogue.quarantine.push_back(random_flow(bench.random));
    }
    for (int action = 4; action < 16; action++)
        catalogue.truncate.push_back(random_flow(bench.random));
    for (int i = 0; i < 4; i++)
        catalogue.unknown.push_back(random_flow(bench.random));
    auto install = [&](std::vector<Flow>& flows, int action) {
        for (Flow& flow : flows) {
            flow.action = action ? action : flow.action;
            if (!bench.install(flow, flow.action)) {
                fail(bench, "flow install failed");
                bench.fatal = true;
            }
        }
    };
    install(catalogue.drop, flowhash::action_drop);
    install(catalogue.mirror, flowhash::action_mirror);
    install(catalogue.quarantine, flowhash::action_quarantine);
    for (size_t i = 0; i < catalogue.truncate.size(); i++)
        catalogue.truncate[i].action = 4 + int(i);
    install(catalogue.truncate, 0);

    // read one entry back through the table access registers
    const Flow& flow = catalogue.quarantine[0];
    uint64_t data = 0;
    bool uncorrectable = true;
    uint32_t index = flowhash::table_index(flow.hash.bucket0, 0);
    if (!bench.read_entry(index, data, uncorrectable) || uncorrectable || data != bench.image.data[index])
        fail(bench, "entry %05X reads back %016llX, written %016llX", index, (unsigned long long)data,
             (unsigned long long)bench.image.data[index]);
    power_up_counters = bench.counters();
    note("%llu table writes, flows installed at %.2f ms", (unsigned long long)bench.table_writes,
         bench.now() * 1e-9);
}

Traffic mixed_traffic() {
    Traffic traffic;
    traffic.flows = catalogue.all();
    traffic.min_length = 64;
    traffic.max_length = 128;
    traffic.min_gap = 12;
    traffic.max_gap = 1700;
    traffic.stall = 0.05;
    traffic.stall_bytes = 6000;
    return traffic;
}

void short_frames(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    for (int n = 0; n < taps; n++)
        offer(bench, n, 50, traffic);
    settle(bench);
    check_counters(bench, start, Allow());
    note("monitor %d, capture %d frames; max latency %.2f us", bench.monitor.matched - start.monitor,
         bench.capture.matched - start.capture, bench.monitor.max_latency_ps * 1e-6);
}

// the same mix with the monitor offered about 125 % of its line rate; mirrored
// and truncated frames may meet congestion, quarantined ones may not
void busy(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.max_gap = 900;
    traffic.stall = 0.0;
    int window = bench.loss_window(0xFF, bench.now(), UINT64_MAX, true);
    for (int n = 0; n < taps; n++)
        offer(bench, n, 400, traffic);
    settle(bench);
    bench.close_window(window, bench.now());
    Allow allow;
    allow.losses = true;
    allow.congestion = 0xFF;
    Counters delta = check_counters(bench, start, allow);
    uint32_t congestion = 0;
    for (int n = 0; n < taps; n++)
        congestion += delta.port[size_t(n)][8];
    int lost = bench.monitor.lost - start.monitor_lost;
    note("monitor %d, capture %d frames, %u congestion drops, %d frames missing; max latency %.2f us",
         bench.monitor.matched - start.monitor, bench.capture.matched - start.capture, congestion, lost,
         bench.monitor.max_latency_ps * 1e-6);
    if (uint32_t(lost) != congestion)
        fail(bench, "%d frames went missing but %u were counted as congestion drops", lost, congestion);
}

// light traffic for long enough that every buffer cell is used more than once
void long_run(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    for (int n = 0; n < taps; n++)
        offer(bench, n, 400, traffic);
    settle(bench);
    check_counters(bench, start, Allow());
    note("monitor %d, capture %d frames; max latency %.2f us", bench.monitor.matched - start.monitor,
         bench.capture.matched - start.capture, bench.monitor.max_latency_ps * 1e-6);
}

void errors(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.fcs_error = 0.1;
    traffic.runt = 0.08;
    traffic.giant = 0.05;
    traffic.rx_error = 0.08;
    for (int n = 0; n < taps; n++) {
        traffic.tiny_runts = n % 2 == 1;
        offer(bench, n, 40, traffic);
    }
    settle(bench);
    check_counters(bench, start, Allow());
}

void drift_extremes(Bench& bench) {
    // ports held at the tolerance limits against the local reference
    for (int n = 0; n < taps; n++)
        if (n % 3 != 2)
            bench.tap[size_t(n)]->clock.hold_ppm(n % 3 == 0 ? 100.0 : -100.0);
}

void crossing(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic;
    traffic.flows = catalogue.all();
    // mostly dropped, so the monitor stays uncongested while every frame still crosses
    for (int i = 0; i < 5; i++)
        for (const Flow& flow : catalogue.drop)
            traffic.flows.push_back(&flow);
    traffic.lengths = {64, 64, 65, 1536, 1536, 1535, 1024};
    traffic.min_gap = 12;
    traffic.max_gap = 14;
    traffic.stall = 0.1;
    for (int n = 0; n < taps; n++)
        offer(bench, n, 40, traffic);
    settle(bench);
    check_counters(bench, start, Allow());
}

// one domain reset in mid-traffic, with a transfer in the first cycle after it ends
void domain_reset(Bench& bench, int domain) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.stall = 0.0;
    for (int n = 0; n < taps; n++)
        offer(bench, n, domain < 8 && n == domain ? 4 : 70, traffic);
    bench.run_for(40 * us);

    uint64_t from = bench.now();
    uint32_t timebase_before = 0;
    int window = -1;
    if (domain < 8)
        window = bench.loss_window(1u << domain, from, UINT64_MAX);
    else if (domain == Domain::core || domain == Domain::tx)
        window = bench.loss_window(0xFF, from - 60 * us, UINT64_MAX);
    else if (domain == Domain::sram)
        window = bench.error_verdict_window(from - 5 * us, UINT64_MAX);
    size_t monitor_cut = 0, capture_cut = 0;
    if (domain == Domain::tx) {
        timebase_before = bench.read(reg::timebase);
        monitor_cut = bench.monitor.allow_cut(from, UINT64_MAX);
        capture_cut = bench.capture.allow_cut(from, UINT64_MAX);
    }

    std::string probe = reset_probe(domain);
    bool probed = bench.have_probe(probe);
    bench.write(reg::domain_reset, {1u << domain});
    bench.run_for(3 * us);
    if (probed && bench.probe(probe) != 7)
        fail(bench, "%s not asserted while DOMAIN_RESET bit %d is set", probe.c_str(), domain);

    // a receive port starts a frame on the first rx_clk edge at which its logic is out of reset
    std::shared_ptr<Sent> first;
    uint64_t released_ps = 0;
    if (domain < 8) {
        RgmiiSource& port = *bench.tap[size_t(domain)];
        if (!bench.wait_for([&] { return port.idle(); }, 60 * us))
            fail(bench, "port %d still busy during its reset", domain);
        bool seen = false;
        port.gate = [&, probed, probe]() {
            uint32_t value = probed ? bench.probe(probe) : 0;
            seen |= value != 0;
            if (seen && value == 0) {
                released_ps = bench.now();
                bench.close_window(window, bench.now() - 1);
                return true;
            }
            return false;
        };
        first = offer(bench, domain, 1, traffic).front();
        first->note = "first frame after the reset";
    }

    // other domains: time from the release to the first transfer across the domain's boundary
    uint64_t first_access = 0;
    bool header_waiting = false;
    if (domain == Domain::sram)
        bench.sram.on_access = [&](bool, uint32_t, uint64_t, uint64_t time) {
            if (released_ps && !first_access)
                first_access = time;
        };
    if (domain == Domain::core && probed) {
        bool asserted = false;
        bench.watcher = [&, probe]() {
            uint32_t value = bench.probe(probe);
            asserted |= value != 0;
            if (asserted && value == 0 && !released_ps) {
                released_ps = bench.now();
                header_waiting = bench.probe("TOP.tap_top.header_valid") != 0;
            }
            if (released_ps && !first_access && bench.probe("TOP.tap_top.header_take") != 0)
                first_access = bench.now();
        };
    }
    auto monitor_frame = bench.monitor_sink.on_frame;
    if (domain == Domain::tx)
        bench.monitor_sink.on_frame = [&, monitor_frame](const Observed& frame) {
            if (released_ps && !first_access && frame.start_ps >= released_ps)
                first_access = frame.start_ps;
            monitor_frame(frame);
        };

    bench.write(reg::domain_reset, {0});
    if (probed) {
        bench.wait_for([&] { return bench.probe(probe) == 0; }, 5 * us);
        if (!released_ps)
            released_ps = bench.now();
    }
    uint64_t to = bench.now() + 2 * us;
    if (domain < 8) {
        bench.wait_for([&] { return first->sfd_ps != 0; }, 20 * us);
        bench.tap[size_t(domain)]->gate = nullptr;
        offer(bench, domain, 40, traffic);
    } else if (window >= 0) {
        bench.close_window(window, to);
    }
    if (domain == Domain::tx) {
        bench.monitor.close_cut(monitor_cut, to);
        bench.capture.close_cut(capture_cut, to);
    }

    bench.run_for(40 * us);
    settle(bench);
    bench.sram.on_access = nullptr;
    bench.watcher = nullptr;
    bench.monitor_sink.on_frame = monitor_frame;
    if (domain == Domain::core)
        note("core_clk reset: a header was %s at the release, first header taken %.1f ns after it",
             header_waiting ? "waiting" : "not waiting", first_access ? (first_access - released_ps) * 1e-3 : -1.0);
    if (domain == Domain::tx)
        note("tx_clk reset: first monitor frame started %.1f ns after the release",
             first_access ? (first_access - released_ps) * 1e-3 : -1.0);

    Allow allow;
    allow.losses = domain >= 8;
    // events that cross into core_clk while it is in reset are not defined to be counted
    allow.loose_ports = domain < 8 ? 1u << domain : domain == Domain::core ? 0xFF : 0;
    allow.lookup_errors = domain == Domain::sram;
    allow.cut_frames = domain == Domain::tx;
    Counters delta = check_counters(bench, start, allow);

    int lost = (bench.monitor.lost - start.monitor_lost) + (bench.capture.lost - start.capture_lost);
    note("reset of domain %d: released at %.3f us, %d frames lost, %d cut", domain, released_ps * 1e-6, lost,
         bench.monitor.cut + bench.capture.cut - start.cut);
    if (domain == Domain::sram) {
        int error_verdicts = 0;
        for (const auto& frame : bench.sent)
            if (frame->sfd_ps >= from - 5 * us && (frame->monitor_alternative == 1 || frame->capture_alternative == 1))
                error_verdicts++;
        note("%u lookups lost to the reset, %d frames left with the error verdict, first SRAM access %.1f ns "
             "after release",
             delta.lookup[3], error_verdicts, first_access ? (first_access - released_ps) * 1e-3 : -1.0);
        if (delta.lookup[3] == 0 || !(delta.flags & 8))
            note("no lookup was outstanding at the reset (FLAGS %X)", delta.flags);
        bench.write(reg::flags, {0xF});
    }
    if (domain == Domain::tx) {
        uint32_t timebase_after = bench.read(reg::timebase);
        uint32_t elapsed = timebase_after - timebase_before;
        if (elapsed < 1000 || elapsed > 1000000)
            fail(bench, "timebase went from %u to %u across the tx_clk reset", timebase_before, timebase_after);
    }
    if (domain < 8 && first && first->monitor_index < 0 && first->alternatives.size() &&
        first->alternatives[0].monitor)
        fail(bench, "the frame started in the first cycle after the reset did not leave");
}

// SRAM resets under line-rate lookups, so that lookups are outstanding when each one starts
void sram_reset(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic;
    for (int i = 0; i < 3; i++)
        for (const Flow& flow : catalogue.drop)
            traffic.flows.push_back(&flow);
    traffic.flows.push_back(&catalogue.mirror[0]);
    traffic.min_length = traffic.max_length = 64;
    for (int n = 0; n < taps; n++)
        offer(bench, n, 240, traffic);
    bench.run_for(20 * us);

    std::string probe = reset_probe(Domain::sram);
    uint64_t first_access = 0, released_ps = 0;
    bench.sram.on_access = [&](bool, uint32_t, uint64_t, uint64_t time) {
        if (released_ps && !first_access)
            first_access = time;
    };

    // headers taken while sram_rst is asserted, sampled at falling core_clk edges; the
    // ports' own takes are counted from 1 us into the reset, well past its crossing
    uint64_t asserted_ps = 0;
    int takes = 0;
    uint32_t ports_taken = 0;
    bool last_clock = false;
    bench.watcher = [&, probe]() {
        bool clock = bench.probe("TOP.tap_top.core_clk") != 0;
        if (last_clock && !clock && bench.probe(probe) == 7) {
            if (!asserted_ps)
                asserted_ps = bench.now();
            uint32_t take = bench.probe("TOP.tap_top.header_take");
            takes += __builtin_popcount(take);
            if (bench.now() > asserted_ps + 1 * us)
                ports_taken |= take;
        }
        last_clock = clock;
    };

    for (int pulse = 0; pulse < 3; pulse++) {
        int window = bench.error_verdict_window(bench.now() - 20 * us, UINT64_MAX);
        asserted_ps = 0;
        takes = 0;
        ports_taken = 0;
        bench.write(reg::domain_reset, {1u << Domain::sram});
        bench.run_for(2 * us);
        bench.write(reg::domain_reset, {0});
        bench.wait_for([&] { return bench.probe(probe) == 0; }, 5 * us);
        if (!released_ps)
            released_ps = bench.now();
        // the clearing write alone takes 5.6 us of SPI, so the reset is held longer than the 2 us between writes
        note("reset %d held %.2f us, %d headers taken during it, ports %02X from 1 us on", pulse,
             (bench.now() - asserted_ps) * 1e-6, takes, ports_taken);
        if (ports_taken != 0xFF)
            fail(bench, "headers waited during sram_clk reset %d (ports taken from 1 us on: %02X)", pulse, ports_taken);
        bench.close_window(window, bench.now() + 3 * us);
        bench.run_for(30 * us);
    }
    settle(bench);
    bench.sram.on_access = nullptr;
    bench.watcher = nullptr;

    Allow allow;
    allow.lookup_errors = true;
    allow.losses = true;
    Counters delta = check_counters(bench, start, allow);
    int error_verdicts = 0;
    for (size_t i = bench.sent.size() - 8 * 240; i < bench.sent.size(); i++) {
        const Sent& frame = *bench.sent[i];
        error_verdicts += frame.monitor_alternative == 1 || frame.capture_alternative == 1;
    }
    note("%u lookups lost to 3 resets, %d frames left with the error verdict, first SRAM access %.1f ns after "
         "the first release, FLAGS %X",
         delta.lookup[3], error_verdicts, first_access ? (first_access - released_ps) * 1e-3 : -1.0, delta.flags);
    if (delta.lookup[3] == 0)
        fail(bench, "no lookup was outstanding at any of the resets");
    if (uint32_t(error_verdicts) != delta.lookup[3])
        fail(bench, "%u lookups lost, but %d frames took the error verdict", delta.lookup[3], error_verdicts);
    if (delta.lookup[3] && !(delta.flags & 8))
        fail(bench, "FLAGS bit 3 not set after lost lookups");
    bench.write(reg::flags, {0xF});
}

// every quarantined frame leaves while mirrored frames oversubscribe the monitor 7:1
void oversubscribed(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic mirror;
    for (const Flow& flow : catalogue.mirror)
        mirror.flows.push_back(&flow);
    mirror.min_length = mirror.max_length = 64;
    Traffic quarantine;
    quarantine.flows = {&catalogue.quarantine[0]};
    quarantine.min_length = quarantine.max_length = 64;
    quarantine.min_gap = 60;
    quarantine.max_gap = 140;

    int window = bench.loss_window(0x7F, 0, UINT64_MAX);
    for (int n = 0; n < 7; n++)
        offer(bench, n, 600, mirror);
    offer(bench, 7, 300, quarantine);
    settle(bench);
    bench.close_window(window, bench.now());

    Allow allow;
    allow.losses = true;
    allow.congestion = 0x7F;
    Counters delta = check_counters(bench, start, allow);
    uint32_t congestion = 0;
    for (int n = 0; n < taps; n++)
        congestion += delta.port[size_t(n)][8];
    int lost = bench.monitor.lost - start.monitor_lost;
    note("%u congestion drops, %d mirrored frames lost, %d quarantined frames on capture", congestion, lost,
         bench.capture.matched - start.capture);
    if (uint32_t(lost) != congestion)
        fail(bench, "%d frames went missing but %u were counted as congestion drops", lost, congestion);
    if (bench.capture.lost != start.capture_lost)
        fail(bench, "%d quarantined frames did not reach the capture port", bench.capture.lost - start.capture_lost);
}

// late descriptors with a short release delay, then the free count back at its reset value
void late_discard(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Config config = bench.config;
    config.release_delay = 20;
    bench.set_config(config);

    Traffic traffic;
    traffic.flows = catalogue.kept();
    traffic.lengths = {64, 64, 100, 300, 1000, 1536};
    traffic.min_gap = 12;
    traffic.max_gap = 600;
    int window = bench.loss_window(0xFF, 0, UINT64_MAX);
    for (int n = 0; n < taps; n++)
        offer(bench, n, 30, traffic);
    bench.drain(40 * us);
    bench.finish_checks();
    bench.close_window(window, bench.now());

    config.release_delay = release::default_delay;
    bench.set_config(config);
    Allow allow;
    allow.losses = true;
    allow.congestion = 0xFF;
    Counters delta = check_counters(bench, start, allow);
    uint32_t congestion = 0;
    for (int n = 0; n < taps; n++)
        congestion += delta.port[size_t(n)][8];
    int lost = bench.monitor.lost - start.monitor_lost;
    note("%u late discards, %u discarded frames freed, %u congestion drops, %d frames missing on the monitor",
         delta.merge[1], delta.buffer[10], congestion, lost);
    if (delta.merge[1] == 0)
        fail(bench, "no descriptor was late, so the scenario did not test the discard path");
    if (delta.buffer[10] != delta.merge[1])
        fail(bench, "%u late discards but %u discarded frames freed", delta.merge[1], delta.buffer[10]);
    if (uint32_t(lost) != delta.merge[1] + congestion)
        fail(bench, "%d frames missing, %u late and %u congestion drops counted", lost, delta.merge[1], congestion);
    if (have_free_probe) {
        uint32_t free_cells = bench.probe(free_probe) & 0xFFF;
        note("free cells %u, %u after reset (probe %s)", free_cells, free_cells_at_reset, free_probe);
        if (free_cells != free_cells_at_reset)
            fail(bench, "free cells %u after traffic, %u after reset", free_cells, free_cells_at_reset);
    } else {
        fail(bench, "no probe %s for the free cell count", free_probe);
    }
}

void stamp_wrap(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic;
    traffic.flows = catalogue.kept();
    traffic.min_gap = 100;
    traffic.max_gap = 600;

    // across the wrap
    bench.write(reg::timebase_load, {0xFFFFFFFFu - 3000});
    bench.run_for(2 * us);
    for (int n = 0; n < taps; n++)
        offer(bench, n, 40, traffic);
    settle(bench);

    for (double gap : {0.3, 0.6, 0.9}) {
        uint32_t now = bench.read(reg::timebase);
        uint32_t jump = uint32_t(gap * 4294967296.0);
        bench.write(reg::timebase_load, {now + jump});
        bench.run_for(2 * us);
        uint32_t after = bench.read(reg::timebase);
        note("gap %.1f of the stamp range: timebase %08X to %08X", gap, now, after);
        for (int n = 0; n < taps; n++)
            offer(bench, n, 5, traffic);
        settle(bench);
    }
    Counters delta = check_counters(bench, start, Allow());
    note("%u clamps applied, %u late discards", delta.merge[2], delta.merge[1]);
    if (delta.merge[1])
        fail(bench, "%u frames were late across the stamp gaps", delta.merge[1]);
}

void runts(Bench& bench, bool all_ports) {
    Checkpoint start = checkpoint(bench);
    Traffic runt;
    runt.flows = catalogue.all();
    runt.runt = 1.0;
    runt.tiny_runts = true;
    Traffic good;
    // one frame in 25 leaves, so seven ports at line rate load the monitor to about 30 %
    for (int i = 0; i < 8; i++)
        for (const Flow& flow : catalogue.drop)
            good.flows.push_back(&flow);
    good.flows.push_back(&catalogue.mirror[0]);
    good.min_length = good.max_length = 64;

    if (all_ports) {
        for (int n = 0; n < taps; n++)
            for (int burst = 0; burst < 10; burst++) {
                offer(bench, n, 40, runt);
                offer(bench, n, 10, good);
            }
    } else {
        offer(bench, 0, 1200, runt);
        for (int n = 1; n < taps; n++)
            offer(bench, n, 300, good);
    }
    settle(bench);
    check_counters(bench, start, Allow());
    double latency = bench.monitor.max_latency_ps * 1e-6;
    note("max latency %.2f us", latency);
    if (latency > 50.0)
        fail(bench, "a frame took %.2f us from SFD to SFD", latency);
}

// move a resident entry to its other bucket while its flow carries traffic
void entry_move(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Flow incoming = random_flow(bench.random);
    incoming.action = flowhash::action_quarantine;
    std::vector<Flow> residents;
    for (uint32_t bucket : {incoming.hash.bucket0, incoming.hash.bucket1})
        for (int i = 0; i < 2; i++) {
            residents.push_back(flow_with_buckets(bench.random, bucket, false));
            residents.back().action = flowhash::action_mirror;
        }
    for (Flow& flow : residents)
        bench.install(flow, flow.action);

    Traffic traffic;
    for (const Flow& flow : residents)
        traffic.flows.push_back(&flow);
    traffic.min_gap = 100;
    traffic.max_gap = 400;
    for (int n = 0; n < taps; n++)
        offer(bench, n, 60, traffic);
    bench.run_for(20 * us);
    long moves = bench.host_table.moves();
    bench.install(incoming, incoming.action);
    note("%ld entries moved to place the new flow", bench.host_table.moves() - moves);
    settle(bench);
    check_counters(bench, start, Allow());
}

// table ECC: single flips are corrected on every lookup, double flips give the error verdict
void table_ecc(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    const Flow& flow = catalogue.mirror[1];
    uint32_t index = 0;
    for (uint32_t bucket : {flow.hash.bucket0, flow.hash.bucket1})
        for (int entry = 0; entry < 2; entry++) {
            uint32_t candidate = flowhash::table_index(bucket, entry);
            if (flowhash::entry_fingerprint(bench.image.data[candidate]) == flow.hash.fingerprint)
                index = candidate;
        }
    uint32_t address = flowhash::sram_address(index, 1);
    bench.sram.memory[address] ^= uint64_t(1) << 7;
    Traffic traffic;
    traffic.flows = {&flow};
    traffic.min_gap = 200;
    traffic.max_gap = 300;
    int single = 6;
    offer(bench, 2, single, traffic);
    settle(bench);
    Allow allow;
    Counters delta = check_counters(bench, start, allow);
    note("single flip: %u corrected in the flow lookup for %d lookups", delta.corrected[8], single);
    if (delta.corrected[8] < uint32_t(single))
        fail(bench, "%u corrected words for %d lookups of a flipped entry", delta.corrected[8], single);

    // a second flip in the same codeword
    Checkpoint second = checkpoint(bench);
    bench.sram.memory[address] ^= uint64_t(1) << 20;
    bench.image.uncorrectable.insert(index);
    offer(bench, 2, 4, traffic);
    settle(bench);
    allow.lookup_errors = true;
    delta = bench.counters() - second.counters;
    note("double flip: %u lookup errors, %u uncorrectable", delta.lookup[2], delta.uncorrectable[8]);
    if (delta.lookup[2] != 4)
        fail(bench, "%u lookup errors for 4 lookups of an uncorrectable entry", delta.lookup[2]);
    bench.write_entry(index, bench.image.data[index]);
    bench.write(reg::flags, {0xF});
}

// sram_clk and tx_clk reset edges

std::shared_ptr<Sent> launch(Bench& bench, int port, const Flow& flow, int length, uint64_t open_ps,
                             const char* note);

// Each trial holds the flow lookup in reset, sends one frame of an installed
// mirrored flow and clears the reset so that the release lands near the frame's
// header take. The planned offset of the take from the release steps across the
// boundary between headers taken as lost and headers looked up, and the centre
// follows the outcomes seen. Every frame must be looked up or take ERROR_ACTION
// with LOOKUP_COUNTER 0 or 3 stepping once, and leave within 50 us of its SFD.
void sram_reset_header_edge(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    const Flow& flow = catalogue.mirror[0];
    const int port = 1;
    const std::string reset = reset_probe(Domain::sram);
    const char* const take_probe = "TOP.tap_top.header_take";
    const char* const status_probe = "TOP.tap_top.lookup.client.status_synced";
    if (!bench.have_probe(reset) || !bench.have_probe(take_probe)) {
        fail(bench, "no probe of the sram_clk reset or the header take, the edge cannot be timed");
        return;
    }
    if (bench.config.error_action != flowhash::action_quarantine) {
        Config config = bench.config;
        config.error_action = flowhash::action_quarantine;
        bench.set_config(config);
    }

    // the lookup client's view of the engine status steers nothing; it only
    // tells which trials had the epoch step cross ahead of the in-reset bit
    bool status_probed = bench.have_probe(status_probe);
    uint64_t take_ps = 0, release_ps = 0;
    bool asserted = false, epoch_first = false;
    uint32_t last_status = status_probed ? bench.probe(status_probe) & 0xF : 0;
    bench.watcher = [&]() {
        uint32_t state = bench.probe(reset);
        asserted |= state == 7;
        if (asserted && state == 0 && !release_ps)
            release_ps = bench.now();
        if (!take_ps && ((bench.probe(take_probe) >> port) & 1))
            take_ps = bench.now();
        if (status_probed) {
            uint32_t status = bench.probe(status_probe) & 0xF;
            if (!(status & 4) && (status & 3) != (last_status & 3))
                epoch_first = true;
            last_status = status;
        }
    };
    auto length = [&] { return 64 + int(bench.random() % 137); };
    auto signed_ns = [](uint64_t a, uint64_t b) { return (double(a) - double(b)) * 1e-3; };

    // header take after the frame's last byte, with no reset
    take_ps = 0;
    auto calibration = launch(bench, port, flow, length(), bench.now() + 1 * us, "calibration");
    bench.wait_for([&] { return take_ps != 0 && calibration->end_ps != 0; }, 20 * us);
    double take_after_end = signed_ns(take_ps, calibration->end_ps);
    bench.wait_for([&] { return calibration->monitor_index >= 0; }, 60 * us);

    // release after the start of the clearing write
    bench.write(reg::domain_reset, {1u << Domain::sram});
    bench.run_for(1 * us);
    release_ps = 0;
    uint64_t spi_start = bench.now();
    bench.write(reg::domain_reset, {0});
    bench.wait_for([&] { return release_ps != 0; }, 5 * us);
    double release_after_start = signed_ns(release_ps, spi_start);
    note("header taken %.1f ns after the last byte, reset released %.1f ns after the clearing write starts",
         take_after_end, release_after_start);
    if (!take_ps || !release_ps) {
        fail(bench, "calibration: no header take or no reset release seen");
        bench.watcher = nullptr;
        return;
    }
    bench.run_for(5 * us);

    // the boundary is followed apart for trials whose epoch step crossed first,
    // because the release then reaches the issue logic by another path
    struct Boundary {
        double centre = 25.0, lost_max = -1e9, found_min = 1e9;
        int lost = 0, found = 0, steps = 0;
    };
    std::array<Boundary, 2> boundary;
    int window = bench.error_verdict_window(bench.now(), UINT64_MAX);
    const int trials = 160;
    int lost_trials = 0, found_trials = 0, ordered = 0, near = 0, held = 0;
    for (int trial = 0; trial < trials && !bench.stopped && !held; trial++) {
        auto before = bench.read(reg::lookup_counter, 4);
        take_ps = release_ps = 0;
        asserted = epoch_first = false;
        bench.write(reg::domain_reset, {1u << Domain::sram});
        bench.run_for(500 * ns);
        bool epoch_ahead = epoch_first;

        // offsets cycle through -12 to +12 ns around the centre in 1 ns steps
        Boundary& edge = boundary[epoch_ahead];
        double offset = edge.centre + double((edge.steps++ * 7) % 25 - 12);
        int bytes = length();
        uint64_t gate = bench.now() + 6 * us;
        double take_planned = double(gate) * 1e-3 + (bytes + 8) * 8.0 + take_after_end;
        uint64_t clear_ps = uint64_t((take_planned - offset - release_after_start) * 1e3);
        bench.at(clear_ps, [&bench] { bench.write_async(reg::domain_reset, {0}); });
        auto frame = launch(bench, port, flow, bytes, gate, "sram_clk reset edge");
        bench.wait_for([&] { return take_ps != 0 && release_ps != 0; }, 20 * us);
        double taken = signed_ns(take_ps, release_ps);

        bool left = bench.wait_for([&] { return frame->sfd_ps && frame->monitor_index >= 0; },
                                   frame->sfd_ps + 50 * us - std::min(bench.now(), frame->sfd_ps + 50 * us));
        bench.run_for(2 * us);
        auto after = bench.read(reg::lookup_counter, 4);
        uint32_t done = after[0] - before[0], lost = after[3] - before[3];
        uint32_t misses = after[1] - before[1], errors = after[2] - before[2];
        bool error_action = frame->capture_index >= 0;
        ordered += epoch_ahead;
        if (lost && !done) {
            lost_trials++;
            edge.lost++;
            edge.lost_max = std::max(edge.lost_max, taken);
        } else if (done && !lost) {
            found_trials++;
            edge.found++;
            edge.found_min = std::min(edge.found_min, taken);
        }
        if (bench.options.verbose)
            note("trial %d: %d bytes, header taken %+.1f ns from the release (planned %+.1f), epoch first %d, "
                 "lookup events 0/3 +%u/+%u, %s",
                 trial, bytes, taken, offset, epoch_ahead, done, lost, left ? "left" : "held");

        if (!left || done + lost != 1 || misses || errors || (lost && !error_action) || (done && error_action)) {
            held++;
            auto counts = bench.read(uint16_t(reg::port_counter + 16 * port), 7);
            fail(bench,
                 "trial %d: frame %d of %d bytes %s within 50 us of its SFD; header taken %+.1f ns from the "
                 "sram_clk reset release, epoch stepped ahead of the in-reset bit: %s; LOOKUP_COUNTER 0-3 "
                 "+%u +%u +%u +%u; port %d committed %u released %u; ERROR_ACTION output %s",
                 trial, frame->id, bytes, left ? "left" : "did not leave", taken,
                 status_probed ? (epoch_ahead ? "yes" : "no") : "not probed", done, misses, errors, lost, port,
                 counts[0], counts[6], error_action ? "yes" : "no");
        }
        if (edge.lost && edge.found)
            edge.centre = (edge.lost_max + edge.found_min) / 2;
        else if (edge.lost)
            edge.centre = edge.lost_max + 6;
        else if (edge.found)
            edge.centre = edge.found_min - 6;
        near += std::fabs(taken - edge.centre) < 9.0;
    }
    bench.tap[size_t(port)]->gate = nullptr;
    bench.close_window(window, bench.now() + 3 * us);
    note("%d trials lost and %d looked up, boundary at %+.1f ns from the release (%+.1f ns with the epoch stepped "
         "ahead of the in-reset bit), %d trials within 9 ns of it, %d with the epoch ahead%s",
         lost_trials, found_trials, boundary[0].centre, boundary[1].centre, near, ordered,
         status_probed ? "" : " (not probed)");
    if (!held && (!lost_trials || !found_trials))
        fail(bench, "the sweep did not reach the boundary: %d lost and %d looked up", lost_trials, found_trials);

    // later frames of the port, with no reset, each looked up and within the bound
    auto before = bench.read(reg::lookup_counter, 4);
    int late = 0;
    for (int i = 0; i < 3; i++) {
        auto frame = launch(bench, port, flow, length(), bench.now() + 1 * us, "after the reset edges");
        bench.wait_for([&] { return frame->sfd_ps != 0; }, 10 * us);
        if (!bench.wait_for([&] { return frame->monitor_index >= 0; }, 50 * us))
            late++;
        bench.run_for(5 * us);
    }
    bench.tap[size_t(port)]->gate = nullptr;
    auto after = bench.read(reg::lookup_counter, 4);
    if (late || after[0] - before[0] != 3 || after[3] != before[3])
        fail(bench, "3 later frames: %d did not leave within 50 us, LOOKUP_COUNTER 0 +%u and 3 +%u", late,
             after[0] - before[0], after[3] - before[3]);

    settle(bench);
    bench.watcher = nullptr;
    Allow allow;
    allow.lookup_errors = true;
    allow.losses = true;
    check_counters(bench, start, allow);
    bench.write(reg::flags, {0xF});
}

// Each trial flips one bit in each of 90 consecutive entries ahead of the idle
// sweep and sets DOMAIN_RESET bit 11 near the read of the middle one, stepping
// the reset across one entry period. LOOKUP_COUNTER 5 must rise by exactly the
// number of writes of the flipped words that reached the SRAM.
void sram_reset_sweep_writeback(Bench& bench) {
    const std::string reset = reset_probe(Domain::sram);
    if (!bench.have_probe(reset)) {
        fail(bench, "no probe of the sram_clk reset");
        return;
    }
    std::vector<std::pair<uint64_t, uint32_t>> reads;
    std::map<uint32_t, int> writes;
    bench.sram.on_access = [&](bool write, uint32_t address, uint64_t, uint64_t time) {
        if (write)
            writes[address]++;
        else
            reads.push_back({time, address >> 1});
    };
    uint64_t asserted_ps = 0;
    bool armed = false;
    bench.watcher = [&]() {
        if (armed && !asserted_ps && bench.probe(reset) == 7)
            asserted_ps = bench.now();
    };

    // the sweep's place and pace over a quiet microsecond
    struct Pace {
        bool ok = false;
        uint32_t entry = 0;
        uint64_t time = 0;
        double per_entry_ps = 0;
    };
    auto pace = [&]() {
        Pace out;
        reads.clear();
        bench.run_for(2 * us);
        if (reads.size() < 8)
            return out;
        const auto& first = reads[reads.size() / 2];
        const auto& last = reads.back();
        if (last.second <= first.second)
            return out;
        out.ok = true;
        out.entry = last.second;
        out.time = last.first;
        out.per_entry_ps = double(last.first - first.first) / double(last.second - first.second);
        return out;
    };

    Pace now = pace();
    if (!now.ok) {
        fail(bench, "no table sweep running after the power-up clear (%zu reads in 2 us)", reads.size());
        bench.sram.on_access = nullptr;
        bench.watcher = nullptr;
        return;
    }
    note("sweep at entry %05X, %.1f ns an entry", now.entry, now.per_entry_ps * 1e-3);

    // reset assertion after the start of the setting write
    armed = true;
    asserted_ps = 0;
    uint64_t spi_start = bench.now();
    bench.write(reg::domain_reset, {1u << Domain::sram});
    bench.wait_for([&] { return asserted_ps != 0; }, 5 * us);
    double assert_after_start = (double(asserted_ps) - double(spi_start)) * 1e-3;
    armed = false;
    bench.write(reg::domain_reset, {0});
    bench.run_for(2 * us);
    if (!asserted_ps) {
        fail(bench, "the sram_clk reset never asserted");
        bench.sram.on_access = nullptr;
        bench.watcher = nullptr;
        return;
    }

    const int entries = 90, middle = 45;
    int trials = 0, uneven = 0;
    uint32_t counted = 0, written = 0;
    double step_ns = 0;
    for (int trial = 0; !bench.stopped; trial++) {
        uint32_t before = bench.read(uint16_t(reg::lookup_counter + 5));
        now = pace();
        if (!now.ok) {
            fail(bench, "trial %d: the table sweep stopped", trial);
            break;
        }
        double period_ns = now.per_entry_ps * 1e-3;
        int steps = std::max(8, int(std::ceil(period_ns)) + 2);
        if (trial >= steps)
            break;
        step_ns = period_ns / (steps - 2);

        // entries that the sweep reaches about 10 us after the write starts
        uint32_t first = now.entry + uint32_t((assert_after_start * 1e3 + 4 * us) / now.per_entry_ps);
        std::vector<uint32_t> flipped;
        for (int i = 0; i < entries; i++) {
            uint32_t address = flowhash::sram_address((first + uint32_t(i)) & ((1u << 19) - 1),
                                                      int(bench.random() % 2));
            bench.sram.memory[address] ^= uint64_t(1) << (bench.random() % 36);
            flipped.push_back(address);
            writes.erase(address);
        }

        // the reset lands 8 to 10 ns before the middle entry's read, moved by the step
        double read_ns = double(now.time) * 1e-3 + double(first + middle - now.entry) * period_ns;
        double target_ns = read_ns - 9.0 - (trial - 1) * step_ns;
        uint64_t start_ps = uint64_t((target_ns - assert_after_start) * 1e3);
        if (start_ps <= bench.now() + 300 * ns) {
            fail(bench, "trial %d: the setting write would start in the past", trial);
            break;
        }
        armed = true;
        asserted_ps = 0;
        reads.clear();
        bench.at(start_ps, [&bench] {
            bench.write_async(reg::domain_reset, {1u << Domain::sram},
                              [&bench](uint64_t) { bench.write_async(reg::domain_reset, {0}); });
        });
        bool passed = bench.wait_for(
            [&] {
                return asserted_ps && !bench.spi.busy() && !reads.empty() &&
                       reads.back().second >= first + uint32_t(entries) + 4;
            },
            40 * us);
        armed = false;
        bench.run_for(2 * us);
        uint32_t after = bench.read(uint16_t(reg::lookup_counter + 5));

        // the last read of a flipped entry before the reset, for the report
        double phase_ns = -1;
        int last_read = -1;
        for (const auto& [time, entry] : reads)
            if (time < asserted_ps && entry >= first && entry < first + uint32_t(entries)) {
                phase_ns = (double(asserted_ps) - double(time)) * 1e-3;
                last_read = int(entry - first);
            }
        uint32_t reached = 0, twice = 0;
        for (uint32_t address : flipped) {
            auto it = writes.find(address);
            if (it != writes.end()) {
                reached += uint32_t(it->second);
                twice += it->second > 1;
            }
        }
        trials++;
        counted += after - before;
        written += reached;
        if (bench.options.verbose)
            note("trial %d: reset %.1f ns after the read of flipped entry %d, %u write-backs, LOOKUP_COUNTER 5 +%u",
                 trial, phase_ns, last_read, reached, after - before);
        if (!passed)
            fail(bench, "trial %d: the sweep did not pass the flipped entries within 40 us", trial);
        if (after - before != reached) {
            uneven++;
            fail(bench,
                 "trial %d: LOOKUP_COUNTER 5 rose by %u for %u write-backs of %d flipped entries (%u entries "
                 "written more than once), reset asserted %.1f ns after the read of flipped entry %d",
                 trial, after - before, reached, entries, twice, phase_ns, last_read);
        }
    }
    note("%d trials, reset stepped by %.2f ns, %u write-backs reached the SRAM, LOOKUP_COUNTER 5 rose by %u, "
         "%d trials miscounted",
         trials, step_ns, written, counted, uneven);
    bench.sram.on_access = nullptr;
    bench.watcher = nullptr;
    bench.write(reg::flags, {0xF});
}

// Each trial sends a lone mirrored frame of 120 to 400 bytes to the monitor port
// and sets DOMAIN_RESET bit 10 so that the transmitter meets it near the frame's
// last byte, stepping over the last six byte times in 2 ns steps. EGRESS_COUNTER
// 0 must rise by one exactly when every byte left without TX_ER.
void tx_reset_last_byte(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    const Flow& flow = catalogue.mirror[1];
    const int port = 0;
    const std::string reset = reset_probe(Domain::tx);
    if (!bench.have_probe(reset)) {
        fail(bench, "no probe of the tx_clk reset");
        return;
    }

    // the write waits before its last SCK edge, which is released once the frame
    // has started on the monitor pins, so that the reset lands at a chosen byte
    uint64_t asserted_ps = 0, started_ps = 0, target_ps = 0;
    bool armed = false, watching = false;
    double release_to_reset_ns = 0;
    bench.watcher = [&]() {
        if (armed && !asserted_ps && bench.probe(reset) == 7)
            asserted_ps = bench.now();
        if (watching && !started_ps && (bench.top->mon_tx_ctl & 1)) {
            started_ps = bench.now();
            if (target_ps)
                bench.spi.release_last(uint64_t(std::max(double(started_ps),
                                                         double(started_ps + target_ps) - release_to_reset_ns * 1e3)));
        }
    };
    Observed last;
    bool seen = false;
    auto chained = bench.monitor_sink.on_frame;
    bench.monitor_sink.on_frame = [&, chained](const Observed& frame) {
        last = frame;
        seen = true;
        chained(frame);
    };
    auto length = [&] { return 120 + int(bench.random() % 281); };
    auto held_reset = [&bench]() {
        bench.spi.hold_last = true;
        bench.write_async(reg::domain_reset, {1u << Domain::tx}, [&bench](uint64_t) {
            bench.spi.hold_last = false;
            bench.write_async(reg::domain_reset, {0});
        });
    };

    // reset after the release of the last SCK edge
    armed = true;
    asserted_ps = 0;
    held_reset();
    bench.wait_for([&] { return bench.spi.holding(); }, 10 * us);
    uint64_t released_ps = bench.now() + 100 * ns;
    bench.spi.release_last(released_ps);
    bench.wait_for([&] { return asserted_ps != 0 && !bench.spi.busy(); }, 20 * us);
    armed = false;
    release_to_reset_ns = (double(asserted_ps) - double(released_ps)) * 1e-3;
    bench.run_for(5 * us);
    note("tx_clk reset %.1f ns after the last SCK edge of its write is released", release_to_reset_ns);
    if (!asserted_ps) {
        fail(bench, "calibration: no tx_clk reset seen");
        bench.spi.hold_last = false;
        bench.watcher = nullptr;
        bench.monitor_sink.on_frame = chained;
        return;
    }

    // byte positions counted back from the last FCS byte, -1 being the byte time after it;
    // the probe's lead on the TX_ER byte and its error against the aim are learned
    int reached_last = 0, complete = 0, cut = 0, miscounted = 0;
    double lead_bytes = 0, correction_ns = 0;
    int lead_count = 0, correction_count = 0;
    const int positions = 6, fractions = 4, trials = positions * fractions * 2;
    for (int trial = 0; trial < trials && !bench.stopped; trial++) {
        int back = trial < positions * fractions ? positions - 2 - trial / fractions : 0;
        double fraction = 2.0 * (trial % fractions);
        if (trial >= positions * fractions && reached_last)
            break;
        uint32_t before = bench.read(reg::egress_counter);
        int bytes = length();
        uint64_t from = bench.now();
        int window = bench.loss_window(1u << port, from, UINT64_MAX);
        size_t monitor_cut = bench.monitor.allow_cut(from, UINT64_MAX);
        size_t capture_cut = bench.capture.allow_cut(from, UINT64_MAX);
        seen = false;
        armed = true;
        asserted_ps = started_ps = 0;
        held_reset();
        auto frame = launch(bench, port, flow, bytes, bench.now() + 1 * us, "tx_clk reset at the last byte");
        bench.wait_for([&] { return bench.spi.holding(); }, 10 * us);

        // the preamble starts with TX_EN; the last byte is byte 7 + bytes of the frame on the wire
        double aim = back + lead_bytes;
        double offset_ns = 8.0 * (7 + bytes - aim) + fraction + correction_ns;
        target_ps = uint64_t(offset_ns * 1e3);
        watching = true;
        bench.wait_for([&] { return started_ps != 0; }, 60 * us);
        watching = false;
        target_ps = 0;
        if (!started_ps) {
            fail(bench, "trial %d: the frame never started on the monitor pins", trial);
            bench.spi.release_last(bench.now());
        }
        bench.wait_for([&] { return seen && asserted_ps && !bench.spi.busy(); }, 20 * us);
        armed = false;
        bench.run_for(3 * us);
        uint32_t after = bench.read(reg::egress_counter);
        bench.close_window(window, bench.now());
        bench.monitor.close_cut(monitor_cut, bench.now());
        bench.capture.close_cut(capture_cut, bench.now());

        bool whole = seen && !last.tx_error && last.preamble_ok && last.bytes == frame->bytes;
        // the byte time that carried TX_ER, counted back from the last byte
        int error_back = seen && last.tx_error ? bytes - int(last.bytes.size()) : -99;
        double reset_back = started_ps && asserted_ps
                                ? (double(started_ps) * 1e-3 + 8.0 * (7 + bytes) - double(asserted_ps) * 1e-3) / 8.0
                                : 0;
        if (seen && last.tx_error) {
            cut++;
            lead_bytes += (reset_back - error_back - lead_bytes) / ++lead_count;
        }
        if (started_ps && asserted_ps) {
            double sample = correction_ns + 8.0 * (reset_back - aim) + fraction;
            correction_ns += (sample - correction_ns) / std::min(++correction_count, 8);
        }
        complete += whole;
        reached_last += error_back == 0;
        if (bench.options.verbose)
            note("trial %d: %d bytes, aimed %d byte times back, reset %.2f byte times before the last byte, %s, "
                 "EGRESS_COUNTER 0 +%u",
                 trial, bytes, back, reset_back,
                 whole ? "frame whole" : !seen ? "no frame" : ("TX_ER " + std::to_string(error_back) + " back").c_str(),
                 after - before);
        if (after - before != (whole ? 1u : 0u)) {
            miscounted++;
            fail(bench,
                 "trial %d: frame of %d bytes %s (TX_ER %d byte times before the end, %zu bytes after the SFD "
                 "on the pins), EGRESS_COUNTER 0 rose by %u",
                 trial, bytes, whole ? "left whole" : "was cut", error_back, seen ? last.bytes.size() : 0,
                 after - before);
        }
        bench.run_for(2 * us);
    }
    note("%d frames whole, %d cut, %d cut in the last byte time, %d miscounted", complete, cut, reached_last,
         miscounted);
    if (!reached_last)
        fail(bench, "no trial reached the transmitter in the frame's last byte time");

    bench.spi.hold_last = false;
    bench.tap[size_t(port)]->gate = nullptr;
    settle(bench);
    bench.watcher = nullptr;
    bench.monitor_sink.on_frame = chained;
    Allow allow;
    allow.losses = true;
    allow.cut_frames = true;
    check_counters(bench, start, allow);
}

void flip_stats_word(Bench& bench, const FaultSite& site, int address, int bit);

// RAMs whose every word the scrubber sweeps in idle cycles, so one flip in a
// quiet spell is corrected and counted exactly once
bool swept(const FaultSite& site) {
    static const char* const names[] = {".buffer.data_ram", ".buffer.link_ram", ".buffer.free_list.ram",
                                        ".buffer.monitor_queue.ram", ".buffer.capture_queue.ram",
                                        ".merge.queue_ram", ".registers.stats.ram"};
    for (const char* name : names)
        if (site.name.find(name) != std::string::npos)
            return true;
    return false;
}

// an idle spell with a clean table: the table scrub runs and must find nothing
void idle(Bench& bench) {
    Counters before = bench.counters();
    bench.run_for(3000 * us);
    Counters delta = bench.counters() - before;
    note("3 ms idle: lookup events 5-7 %u %u %u, flow lookup ECC %u corrected %u uncorrectable", delta.lookup[5],
         delta.lookup[6], delta.lookup[7], delta.corrected[8], delta.uncorrectable[8]);
    for (int u = 0; u < 15; u++)
        if (delta.corrected[size_t(u)] || delta.uncorrectable[size_t(u)] || delta.voter[size_t(u)])
            fail(bench, "unit %d counted %u corrected, %u uncorrectable words and %u voter errors while idle", u,
                 delta.corrected[size_t(u)], delta.uncorrectable[size_t(u)], delta.voter[size_t(u)]);
}

void faults(Bench& bench, bool every) {
    FaultSites& sites = fault_sites();
    note("%zu triplicated registers and %zu RAMs registered", sites.registers.size(), sites.rams.size());
    if (sites.registers.empty() || sites.rams.empty()) {
        fail(bench, "no fault injection sites registered");
        return;
    }

    // one register flip at a time during traffic, each followed by a read of its unit's voter count
    Checkpoint start = checkpoint(bench);
    bench.monitor.first_error_ps = bench.capture.first_error_ps = UINT64_MAX;
    Traffic traffic = mixed_traffic();
    std::vector<size_t> chosen;
    for (size_t i = 0; i < sites.registers.size(); i++)
        if (every || bench.random() % 12 == 0)
            chosen.push_back(i);
    uint64_t per_flip = 36 * us;
    uint64_t duration = per_flip * chosen.size() + 30 * us * (every ? 300 : 30);
    int per_port = int(duration / (1000 * 8 * ns)) + 10;
    for (int n = 0; n < taps; n++)
        offer(bench, n, per_port, traffic);
    bench.run_for(5 * us);

    int flipped = 0, miscounted = 0;
    std::vector<std::pair<uint64_t, std::string>> log;
    std::map<int, int> miscounted_by_unit;
    for (size_t i : chosen) {
        const FaultSite& site = sites.registers[i];
        if (site.unit < 0) {
            fail(bench, "%s belongs to no unit of the register map", site.name.c_str());
            continue;
        }
        uint16_t address = uint16_t(reg::voter_errors + site.unit);
        uint16_t ecc = uint16_t(reg::ecc_corrected + 2 * site.unit);
        uint32_t before = bench.read(address);
        auto ecc_before = bench.read(ecc, 2);
        int copy = int(bench.random() % 3), bit = int(bench.random() % uint64_t(site.width));
        uint64_t when = bench.now() + 100 * ns + bench.random() % 8000;
        bench.at(when, [&bench, &site, copy, bit] {
            flip_register(site, copy, bit);
            bench.flips++;
        });
        log.push_back({when, site.name + " copy " + std::to_string(copy) + " bit " + std::to_string(bit)});
        bench.run_for(3 * us);
        uint32_t counted = bench.read(address) - before;
        auto ecc_after = bench.read(ecc, 2);
        flipped++;
        if (ecc_after[1] != ecc_before[1])
            fail(bench, "flip of %s copy %d bit %d was followed by %u uncorrectable words in unit %d",
                 site.name.c_str(), copy, bit, ecc_after[1] - ecc_before[1], site.unit);
        if (counted != 1) {
            miscounted++;
            if (miscounted_by_unit[site.unit]++ < 4)
                fail(bench, "flip of %s copy %d bit %d counted %u times in unit %d", site.name.c_str(), copy, bit,
                     counted, site.unit);
        }
    }
    for (const auto& [unit, count] : miscounted_by_unit)
        if (count > 4)
            fail(bench, "unit %d: %d more register flips miscounted", unit, count - 4);

    uint64_t first_error = std::min(bench.monitor.first_error_ps, bench.capture.first_error_ps);
    if (first_error != UINT64_MAX) {
        note("first output error at %.3f us, after these flips:", first_error * 1e-6);
        for (const auto& [when, name] : log)
            if (when + 100 * us > first_error && when < first_error)
                note("  %.3f us %s", when * 1e-6, name.c_str());
    }

    // RAM words during traffic, one at a time with the unit's ECC counts read
    // after each: the outputs must not change and nothing is uncorrectable
    static std::set<std::pair<size_t, int>> used;
    int ram_flips = every ? 300 : 30, applied = 0;
    std::map<std::string, std::pair<int, int>> ram_results;  // flips, uncorrectable counts
    for (int i = 0; i < ram_flips; i++) {
        size_t which = bench.random() % sites.rams.size();
        const FaultSite& site = sites.rams[which];
        int address = int(bench.random() % uint64_t(site.depth)), bit = int(bench.random() % uint64_t(site.width));
        if (site.unit < 0 || !used.insert({which, address}).second)
            continue;
        uint16_t counts = uint16_t(reg::ecc_corrected + 2 * site.unit);
        auto before = bench.read(counts, 2);
        bench.at(bench.now() + 100 * ns, [&bench, &site, address, bit] {
            flip_ram(site, address, bit);
            bench.flips++;
        });
        bench.run_for(8 * us);
        auto after = bench.read(counts, 2);
        applied++;
        auto& result = ram_results[site.name];
        result.first++;
        result.second += int(after[1] - before[1]);
        if (after[1] != before[1] && result.second == int(after[1] - before[1]))
            fail(bench, "flip of %s word %d bit %d: %u uncorrectable words counted in unit %d", site.name.c_str(),
                 address, bit, after[1] - before[1], site.unit);
    }
    for (const auto& [name, result] : ram_results)
        if (result.second)
            note("%s: %d flips, %d uncorrectable counts", name.c_str(), result.first, result.second);
    settle(bench);
    Counters delta = check_counters(bench, start, Allow());
    uint32_t corrected = 0;
    for (int u = 0; u < 15; u++)
        corrected += delta.corrected[size_t(u)];
    note("%d register flips, %d miscounted; %d RAM flips during traffic, %u corrected words counted", flipped,
         miscounted, applied, corrected);

    // one word of every swept RAM in a quiet spell, each counted once
    Counters quiet_start = bench.counters();
    std::array<uint32_t, 15> expected{};
    for (size_t which = 0; which < sites.rams.size(); which++) {
        const FaultSite& site = sites.rams[which];
        if (!swept(site))
            continue;
        int address = int(bench.random() % uint64_t(site.depth)), bit = int(bench.random() % uint64_t(site.width));
        if (!used.insert({which, address}).second)
            continue;
        if (site.name.find(".registers.stats.ram") != std::string::npos)
            flip_stats_word(bench, site, address, bit);
        else
            flip_ram(site, address, bit);
        bench.flips++;
        expected[size_t(site.unit)]++;
    }
    bench.run_for(200 * us);
    delta = bench.counters() - quiet_start;
    for (int u = 0; u < 15; u++) {
        if (delta.corrected[size_t(u)] != expected[size_t(u)])
            fail(bench, "unit %d: %u RAM words flipped in a quiet spell, %u corrected words counted", u,
                 expected[size_t(u)], delta.corrected[size_t(u)]);
        if (delta.uncorrectable[size_t(u)])
            fail(bench, "unit %d: %u uncorrectable words after single flips", u, delta.uncorrectable[size_t(u)]);
    }
    bench.write(reg::flags, {0xF});
}

void checker_check(Bench& bench) {
    // a dropped frame between mirrored ones, which the model is told to expect on the monitor
    Traffic mirrored, dropped;
    mirrored.flows = {&catalogue.mirror[0]};
    dropped.flows = {&catalogue.drop[0]};
    mirrored.min_gap = dropped.min_gap = 200;
    mirrored.max_gap = dropped.max_gap = 300;
    offer(bench, 4, 3, mirrored);
    auto target = offer(bench, 4, 1, dropped);
    offer(bench, 4, 3, mirrored);
    bench.options.flip_verdict_of = target.front()->id;
    size_t before = bench.failures.size();
    settle(bench);
    bench.options.flip_verdict_of = -1;
    std::vector<std::string> caught(bench.failures.begin() + long(before), bench.failures.end());
    bench.failures.resize(before);
    std::string reason;
    for (const std::string& message : caught)
        if (message.find("verdict changed on purpose") != std::string::npos && reason.empty())
            reason = message;
    if (reason.empty()) {
        fail(bench, "the checker accepted a run against a wrong expectation");
        for (const std::string& message : caught)
            fail(bench, "other failure: %s", message.c_str());
        return;
    }
    note("the checker rejected the wrong expectation, as it must: %s", reason.c_str());
    if (caught.size() > 1)
        fail(bench, "%zu other failures in the same run, the first: %s", caught.size() - 1,
             (caught.front() == reason ? caught[1] : caught.front()).c_str());
}

// model cases

constexpr int cells = 2560;

// a variable of the design, found by its hierarchical name; bits run
// little-endian through the bytes that Verilator stores, whatever the width
struct Signal {
    uint8_t* data = nullptr;
    size_t element = 0;

    uint64_t bits(size_t low, int width, size_t index = 0) const {
        if (!data)
            return 0;
        const uint8_t* base = data + index * element;
        unsigned __int128 window = 0;
        size_t first = low / 8;
        for (size_t k = 0; k < 9 && first + k < element; k++)
            window |= static_cast<unsigned __int128>(base[first + k]) << (8 * k);
        uint64_t value = uint64_t(window >> (low % 8));
        return width >= 64 ? value : value & ((uint64_t(1) << width) - 1);
    }
    bool bit(size_t index) const { return bits(index, 1) != 0; }
    void set(size_t low, int width, uint64_t value) {
        for (int i = 0; data && i < width; i++) {
            size_t at = low + size_t(i);
            uint8_t mask = uint8_t(1u << (at % 8));
            data[at / 8] = uint8_t(((value >> i) & 1) ? data[at / 8] | mask : data[at / 8] & ~mask);
        }
    }
};

// a forceable net: its enable and value beside it
struct Force {
    Signal enable, value;
    int width = 0;

    void hold(Bench& bench, uint64_t mask, uint64_t level) {
        value.set(0, width, level);
        enable.set(0, width, mask);
        bench.top->eval();
    }
    void release(Bench& bench) {
        enable.set(0, width, 0);
        bench.top->eval();
    }
};

struct Design {
    std::vector<std::string> missing;

    Signal core_clk, now, descriptor_valid, descriptor_port, descriptor_code, release_valid, release_capture, flush, merge_flush;
    Signal phase, port, valid, status, stamp, request, flight, arrival, verdict, last_released, clamp, kept;
    Signal release_entry, read_slot, link_request;
    Signal monitor_free, capture_free, monitor_free_cell, capture_free_cell;
    Signal monitor_beat_read, capture_beat_read, monitor_beat_address, capture_beat_address;
    Signal monitor_walk, capture_walk, monitor_passed, capture_passed;
    Signal monitor_queue_request, monitor_queue_read;
    Signal available, monitor_reserved, capture_reserved, merge_reserved;
    Signal fresh, list_read, list_count, inflight, queued, front, push, slots, list_ram;
    Signal done;
    Force egress_valid, egress_ready, monitor_queue_ready, capture_queue_ready;
    const FaultSite* link_ram = nullptr;
    const FaultSite* monitor_queue_ram = nullptr;

    Signal get(Bench& bench, const std::string& name) {
        Signal signal;
        size_t dot = name.rfind('.');
        const VerilatedScope* scope = bench.context->scopeFind(name.substr(0, dot).c_str());
        const VerilatedVar* var = scope ? scope->varFind(name.substr(dot + 1).c_str()) : nullptr;
        if (!var) {
            missing.push_back(name);
            return signal;
        }
        signal.data = static_cast<uint8_t*>(var->datap());
        signal.element = var->entSize();
        return signal;
    }

    Force force(Bench& bench, const std::string& name, int width) {
        Force out;
        out.enable = get(bench, name + "__VforceEn");
        out.value = get(bench, name + "__VforceVal");
        out.width = width;
        return out;
    }

    void find(Bench& bench) {
        const std::string top = "TOP.tap_top.", merge = top + "merge.", buffer = top + "buffer.";
        core_clk = get(bench, top + "core_clk");
        now = get(bench, top + "now_merge");
        descriptor_valid = get(bench, top + "descriptor_valid");
        descriptor_port = get(bench, top + "descriptor_port");
        descriptor_code = get(bench, top + "descriptor_code");
        release_valid = get(bench, top + "release_valid");
        release_capture = get(bench, top + "release_capture");
        flush = get(bench, top + "flush");
        merge_flush = get(bench, top + "flush_merge");
        phase = get(bench, merge + "phase_q");
        port = get(bench, merge + "port_q");
        valid = get(bench, merge + "valid_q");
        status = get(bench, merge + "status_q");
        stamp = get(bench, merge + "head_stamp");
        request = get(bench, merge + "request_q");
        flight = get(bench, merge + "flight_q");
        arrival = get(bench, merge + "arrival_q");
        verdict = get(bench, merge + "verdict_q");
        last_released = get(bench, merge + "last_released_q");
        clamp = get(bench, merge + "clamp");
        kept = get(bench, merge + "kept");
        release_entry = get(bench, buffer + "release_q");
        read_slot = get(bench, buffer + "phase_q");
        link_request = get(bench, buffer + "link_request_q");
        monitor_free = get(bench, buffer + "monitor_free");
        capture_free = get(bench, buffer + "capture_free");
        monitor_free_cell = get(bench, buffer + "monitor_free_cell");
        capture_free_cell = get(bench, buffer + "capture_free_cell");
        monitor_beat_read = get(bench, buffer + "monitor_beat_read");
        capture_beat_read = get(bench, buffer + "capture_beat_read");
        monitor_beat_address = get(bench, buffer + "monitor_beat_address");
        capture_beat_address = get(bench, buffer + "capture_beat_address");
        monitor_walk = get(bench, buffer + "monitor_reader.walk_q");
        capture_walk = get(bench, buffer + "capture_reader.walk_q");
        monitor_passed = get(bench, buffer + "monitor_reader.passed_q");
        capture_passed = get(bench, buffer + "capture_reader.passed_q");
        monitor_queue_request = get(bench, buffer + "monitor_queue.request_q");
        monitor_queue_read = get(bench, buffer + "monitor_queue.read_q");
        available = get(bench, buffer + "reserve.available_q");
        monitor_reserved = get(bench, buffer + "reserve.monitor_q");
        capture_reserved = get(bench, buffer + "reserve.capture_q");
        merge_reserved = get(bench, buffer + "reserve.merge_q");
        fresh = get(bench, buffer + "free_list.fresh_q");
        list_read = get(bench, buffer + "free_list.read_q");
        list_count = get(bench, buffer + "free_list.count_q");
        inflight = get(bench, buffer + "free_list.inflight_q");
        queued = get(bench, buffer + "free_list.queued_q");
        front = get(bench, buffer + "free_list.front_q");
        push = get(bench, buffer + "free_list.push_q");
        slots = get(bench, buffer + "free_list.slots");
        list_ram = get(bench, buffer + "free_list.ram.mem");
        done = get(bench, buffer + "copy_engine.done_q");
        egress_valid = force(bench, top + "egress_valid", 2);
        egress_ready = force(bench, top + "egress_ready", 2);
        monitor_queue_ready = force(bench, buffer + "monitor_queue_ready", 3);
        capture_queue_ready = force(bench, buffer + "capture_queue_ready", 3);
        for (const FaultSite& site : fault_sites().rams) {
            if (site.name == buffer + "link_ram")
                link_ram = &site;
            if (site.name == buffer + "monitor_queue.ram")
                monitor_queue_ram = &site;
        }
        if (!link_ram)
            missing.push_back(buffer + "link_ram (fault site)");
        if (!monitor_queue_ram)
            missing.push_back(buffer + "monitor_queue.ram (fault site)");
    }

    void release_all(Bench& bench) {
        for (Force* each : {&egress_valid, &egress_ready, &monitor_queue_ready, &capture_queue_ready})
            if (each->enable.data)
                each->release(bench);
    }

    // copy 0 of the voted state
    int merge_phase() const {
        uint64_t bits = phase.bits(0, 5);
        for (int i = 0; i < 5; i++)
            if (bits == (uint64_t(1) << i))
                return i;
        return -1;
    }
    uint32_t timebase() const { return uint32_t(now.bits(0, 32)); }
    uint32_t head_stamp(int port_number) const { return uint32_t(stamp.bits(size_t(32 * port_number), 32)); }
    uint32_t free_cells() const { return uint32_t(available.bits(0, 12)); }
    bool reservations_clear() const {
        return monitor_reserved.bits(0, 12) == 0 && capture_reserved.bits(0, 12) == 0 && merge_reserved.bits(0, 64) == 0;
    }
    int reader_mode(bool capture) const { return int((capture ? capture_walk : monitor_walk).bits(0, 2)); }
    uint32_t passed(bool capture) const { return uint32_t((capture ? capture_passed : monitor_passed).bits(0, 13)); }

    // cells the free list holds; more than 2,560 is an overflow
    int list_occupancy() const {
        int front_valid = int(front.bits(0, 1));
        return cells - int(fresh.bits(0, 12)) + int(list_count.bits(0, 12)) + int(inflight.bits(0, 3)) +
               int(queued.bits(0, 3)) + front_valid;
    }
};

// The statistics RAM rewrites every word four cycles after reading it, so a flip
// that lands in between is erased without being seen. The flip waits until its
// word has just been rewritten, which leaves 40 cycles before the next read.
void flip_stats_word(Bench& bench, const FaultSite& site, int address, int bit) {
    Design probes;
    Signal slot = probes.get(bench, "TOP.tap_top.registers.stats.slot_q");
    if (!slot.data) {
        fail(bench, "no probe of the statistics RAM's read slot");
        flip_ram(site, address, bit);
        return;
    }
    uint64_t limit = bench.now() + 2 * us;
    while (int(slot.bits(0, 6)) != address && bench.now() < limit)
        bench.run_for(2 * ns);
    if (int(slot.bits(0, 6)) != address)
        fail(bench, "the statistics RAM never read word %d in 2 us", address);
    bench.run_for(72 * ns);
    flip_ram(site, address, bit);
}

// Voted copies in distributed RAM. After traffic, one copy of one entry of every start
// ring and of the copy engine's cell RAM is flipped while the ports are quiet. Each sweep
// must rewrite its entry, and each unit's VOTER_ERRORS must rise by exactly one over
// many passes. The cell flip waits until the scan has passed its entry, because a flip
// between the read and the rewrite of an entry is erased without a count.
void ram_copy_faults(Bench& bench) {
    struct Copies {
        const FaultSite* site[3] = {nullptr, nullptr, nullptr};
        Signal mem[3];
        Signal high[3];
        int width = 0;
        int low_width = 0;

        uint64_t word(int copy, size_t entry) const {
            uint64_t low = mem[copy].bits(0, low_width, entry);
            return low_width < width ? low | high[copy].bits(0, width - low_width, entry) << low_width : low;
        }
    };
    const std::regex ring(R"(^(.*\.ring)\.copy\[(\d)\]\.ram$)"), cells(R"(^(.*\.cells)\[(\d)\]\.ram$)");
    std::map<std::string, Copies> rams;
    Design probes;
    for (const FaultSite& site : fault_sites().rams) {
        std::smatch match;
        bool start_ring = std::regex_match(site.name, match, ring);
        if (start_ring || std::regex_match(site.name, match, cells)) {
            Copies& copies = rams[match[1]];
            int copy = std::stoi(match[2]);
            copies.site[copy] = &site;
            copies.mem[copy] = probes.get(bench, site.name + ".mem");
            copies.width = site.width;
            copies.low_width = site.width;
            // a start ring copy keeps bits 9:8 of each start in mem_high
            if (start_ring) {
                copies.high[copy] = probes.get(bench, site.name + ".mem_high");
                copies.low_width = 8;
            }
        }
    }
    if (rams.size() != taps + 1 || !probes.missing.empty()) {
        fail(bench, "%zu voted RAMs found, %d expected, %zu probes missing", rams.size(), taps + 1, probes.missing.size());
        return;
    }
    Signal scan = probes.get(bench, "TOP.tap_top.buffer.copy_engine.cells_address");
    if (!scan.data) {
        fail(bench, "no probe of the copy engine's cell address");
        return;
    }

    Traffic traffic = mixed_traffic();
    for (int n = 0; n < taps; n++)
        offer(bench, n, 40, traffic);
    settle(bench);
    bench.run_for(20 * us);

    Counters before = bench.counters();
    std::array<uint32_t, 15> expected{};
    struct Flip {
        const Copies* copies;
        int copy, entry, bit;
    };
    std::vector<Flip> flips;
    for (const auto& [name, copies] : rams) {
        for (const FaultSite* site : copies.site)
            if (!site) {
                fail(bench, "%s: a copy has no fault hook", name.c_str());
                return;
            }
        Flip flip{&copies, int(bench.random() % 3), int(bench.random() % uint64_t(copies.site[0]->depth)),
                  int(bench.random() % uint64_t(copies.width))};
        if (name.find(".cells") != std::string::npos) {
            uint64_t limit = bench.now() + 1 * us;
            while (int(scan.bits(0, 3)) != flip.entry && bench.now() < limit)
                bench.run_for(2 * ns);
            bench.run_for(30 * ns);
        }
        flip_ram(*copies.site[flip.copy], flip.entry, flip.bit);
        bench.flips++;
        expected[size_t(copies.site[0]->unit)]++;
        flips.push_back(flip);
        note("%s copy %d entry %d bit %d flipped", name.c_str(), flip.copy, flip.entry, flip.bit);
    }

    // a ring pass is 64 rx_clk cycles and a cell pass 8 core cycles, so this is many passes
    bench.run_for(20 * us);
    Counters delta = bench.counters() - before;
    for (int u = 0; u < 15; u++)
        if (delta.voter[size_t(u)] != expected[size_t(u)])
            fail(bench, "unit %d: %u voted RAM entries flipped, VOTER_ERRORS rose by %u", u, expected[size_t(u)],
                 delta.voter[size_t(u)]);
    for (const Flip& flip : flips) {
        const Copies& copies = *flip.copies;
        uint64_t words[3];
        for (int c = 0; c < 3; c++)
            words[c] = copies.word(c, size_t(flip.entry));
        if (words[0] != words[1] || words[1] != words[2])
            fail(bench, "%s entry %d not rewritten: copies %llX %llX %llX", copies.site[0]->name.c_str(), flip.entry,
                 (unsigned long long)words[0], (unsigned long long)words[1], (unsigned long long)words[2]);
    }
    note("%zu voted RAM entries flipped, each rewritten and counted once", flips.size());
}

// merge phases, in the order of the one-hot register
enum Phase { reload = 0, verdict_phase = 1, release_phase = 2, reloaded = 3, choose = 4 };
const char* const phase_names[] = {"RELOAD", "VERDICT", "RELEASE", "RELOADED", "CHOOSE"};

Design& design(Bench& bench) {
    static Design d;
    static bool found = false;
    if (!found) {
        d.find(bench);
        found = true;
    }
    return d;
}

int one_hot_port(uint64_t bits) {
    for (int p = 0; p < 8; p++)
        if (bits == (uint64_t(1) << p))
            return p;
    return -1;
}

}

// every check of a model case goes through here; TB_NEGATE names checks to
// invert ("all", a scenario, a check, or scenario.check), to show that each can fail
std::string current_case;

bool negated(const char* check) {
    static const char* list = std::getenv("TB_NEGATE");
    if (!list)
        return false;
    std::string names = std::string(",") + list + ",";
    return names.find(",all,") != std::string::npos || names.find("," + current_case + ",") != std::string::npos ||
           names.find("," + std::string(check) + ",") != std::string::npos ||
           names.find("," + current_case + "." + check + ",") != std::string::npos;
}

// a check that fails in every run of a loop reports its first three failures
void expect(Bench& bench, const char* check, bool ok, const char* format, ...) __attribute__((format(printf, 4, 5)));
void expect(Bench& bench, const char* check, bool ok, const char* format, ...) {
    bool invert = negated(check);
    if (ok != invert)
        return;
    static std::map<std::string, int> reported;
    int& count = reported[current_case + "." + check];
    if (count++ >= 3)
        return;
    char text[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fail(bench, "%scheck %s: %s", invert ? "negated " : "", check, text);
}

namespace {

// the core clock, the timebase at each of its cycles, and what the merge did
struct Trace {
    struct Descriptor {
        uint64_t cycle;
        int port;
        uint32_t stamp;
        int cell;
        uint32_t now;
    };
    struct Release {
        uint64_t cycle;
        int port;
        uint32_t stamp;
        bool late;
        bool capture;
    };

    bool level = false;
    std::vector<uint32_t> times;
    std::vector<Descriptor> descriptors;
    std::vector<Release> releases;
    std::vector<uint64_t> flushes;  // first cycle of each flush seen by the merge
    bool flushing = false;
    int overflow = 0;
    uint64_t cycle() const { return times.size() - 1; }

    // The core clock makes 17 cycles in 25 timebase counts, so the core's copy of
    // the timebase repeats its steps every 17 cycles, and a later value follows
    // from the values seen.
    uint32_t time_at(uint64_t at) const {
        if (at < times.size())
            return times[at];
        return time_at(at - 17) + 25;
    }
};

// runs `each` after every rising core_clk edge, once the cycle is recorded
void clocked(Bench& bench, Design& d, Trace& trace, std::function<void()> each) {
    bench.watcher = [&bench, &d, &trace, each] {
        bool level = d.core_clk.bit(0);
        if (level && !trace.level) {
            trace.times.push_back(d.timebase());
            uint64_t cycle = trace.cycle();
            if (d.descriptor_valid.bit(0)) {
                uint64_t data = d.descriptor_code.bits(0, 64);
                trace.descriptors.push_back({cycle, int(d.descriptor_port.bits(0, 3)), uint32_t(data),
                                             int((data >> 32) & 0xFFF), trace.times.back()});
            }
            if (d.release_valid.bit(0)) {
                int port = one_hot_port(d.port.bits(0, 8));
                trace.releases.push_back({cycle, port, port >= 0 ? d.head_stamp(port) : 0, d.verdict.bit(2),
                                          d.release_capture.bit(0)});
            }
            bool flush = d.flush.bit(0);
            if (flush && !trace.flushing)
                trace.flushes.push_back(cycle);
            trace.flushing = flush;
            trace.overflow += d.list_occupancy() > cells;
            if (each)
                each();
        }
        trace.level = level;
    };
}

std::optional<Trace::Descriptor> descriptor_of(const Trace& trace, int port, size_t from) {
    for (size_t i = from; i < trace.descriptors.size(); i++)
        if (trace.descriptors[i].port == port)
            return trace.descriptors[i];
    return std::nullopt;
}

std::optional<Trace::Release> release_of(const Trace& trace, int port, uint32_t stamp, size_t from) {
    for (size_t i = from; i < trace.releases.size(); i++)
        if (trace.releases[i].port == port && trace.releases[i].stamp == stamp)
            return trace.releases[i];
    return std::nullopt;
}

// Each cell number in the free list, counted from the counter, the front
// register, the prefetch slots and the words of the pointer RAM. It needs a
// quiet list, with no RAM read or push in flight.
bool free_list_census(const Design& d, std::string& result) {
    if (d.inflight.bits(0, 3) || d.push.bit(0) || d.monitor_free.bit(0) || d.capture_free.bit(0)) {
        result = "free list not quiet";
        return false;
    }
    std::vector<int> seen(cells, 0);
    int outside = 0;
    auto count = [&](uint64_t cell) { cell < uint64_t(cells) ? seen[cell]++ : outside++; };
    for (uint64_t cell = d.fresh.bits(0, 12); cell < uint64_t(cells); cell++)
        count(cell);
    if (d.front.bit(0))
        count(d.front.bits(1, 12));
    for (uint64_t slot = 0; slot < d.queued.bits(0, 3); slot++)
        count(d.slots.bits(size_t(18 * slot), 12));
    uint64_t read = d.list_read.bits(0, 12);
    for (uint64_t k = 0; k < d.list_count.bits(0, 12); k++)
        count(d.list_ram.bits(0, 12, size_t((read + k) % uint64_t(cells))));
    int missing = 0, twice = 0, first_missing = -1, first_twice = -1;
    for (int cell = 0; cell < cells; cell++) {
        if (seen[size_t(cell)] == 0 && missing++ == 0)
            first_missing = cell;
        if (seen[size_t(cell)] > 1 && twice++ == 0)
            first_twice = cell;
    }
    char text[200];
    std::snprintf(text, sizeof text, "%d cells missing (first %d), %d held more than once (first %d), %d out of range",
                  missing, first_missing, twice, first_twice, outside);
    result = text;
    return missing == 0 && twice == 0 && outside == 0;
}

Flow model_mirror, model_quarantine;

Design& begin_case(Bench& bench, const char* name) {
    current_case = name;
    Design& d = design(bench);
    for (const std::string& missing : d.missing)
        fail(bench, "no probe or hook %s", missing.c_str());

    // flows whose frames can be 64 bytes long
    if (model_mirror.action == 0) {
        for (Flow* flow : {&model_mirror, &model_quarantine}) {
            do
                *flow = random_flow(bench.random);
            while (flow->min_length() > 64);
            flow->action = flow == &model_mirror ? flowhash::action_mirror : flowhash::action_quarantine;
            if (!bench.install(*flow, flow->action))
                fail(bench, "flow install failed");
        }
    }
    return d;
}

// the state every model case starts from and returns to
void expect_idle(Bench& bench, Design& d, const char* when) {
    expect(bench, "free_count", d.free_cells() == uint32_t(cells), "free count %u %s", d.free_cells(), when);
    expect(bench, "reservations", d.reservations_clear(),
           "reservations %s: monitor %u, capture %u, merge queues %016llX", when, uint32_t(d.monitor_reserved.bits(0, 12)),
           uint32_t(d.capture_reserved.bits(0, 12)), (unsigned long long)d.merge_reserved.bits(0, 64));
    std::string census;
    bool whole = free_list_census(d, census);
    expect(bench, "free_list", whole, "free list %s: %s", when, census.c_str());
}

// the model's counts, with the uncorrectable words that the case injected
Counters check_case_counters(Bench& bench, const Checkpoint& start, Allow allow) {
    if (negated("counters"))
        allow.uncorrectable[9] ^= 1;
    return check_counters(bench, start, allow);
}

// everything sent has left or been resolved, and the buffer holds nothing
bool wait_idle(Bench& bench, Design& d, uint64_t timeout_ps) {
    bool idle = bench.wait_for(
        [&] {
            return bench.ports_idle() && bench.monitor.waiting() == 0 && bench.capture.waiting() == 0 &&
                   d.free_cells() == uint32_t(cells) && d.reservations_clear() && !d.flush.bit(0) &&
                   d.reader_mode(false) == 0 && d.reader_mode(true) == 0;
        },
        timeout_ps);
    bench.run_for(2 * us);
    return idle;
}

struct CaseScope {
    Bench& bench;
    Design& d;
    ~CaseScope() {
        bench.watcher = nullptr;
        d.release_all(bench);
        for (auto& port : bench.tap)
            port->gate = nullptr;
    }
};

void set_release_delay(Bench& bench, uint32_t delay) {
    bench.write(reg::release_delay, {delay});
    bench.config.release_delay = delay;
}

// a frame that waits at the start of its preamble until `open_ps`
std::shared_ptr<Sent> launch(Bench& bench, int port, const Flow& flow, int length, uint64_t open_ps,
                             const char* note) {
    auto frame = bench.send(port, build_frame(flow, length, next_serial(), bench.random), 12, -1, note);
    bench.tap[size_t(port)]->gate = [&bench, open_ps] { return bench.now() >= open_ps; };
    return frame;
}

void flip_word(const FaultSite& site, int address) {
    flip_ram(site, address, 0);
    flip_ram(site, address, 1);
}

// the counters that the flush cases read before and after
struct Flushed {
    uint32_t uncorrectable = 0, flushes = 0;
};

Flushed flush_counts(Bench& bench) {
    Flushed out;
    out.uncorrectable = bench.read(uint16_t(reg::ecc_uncorrectable + 2 * 9));
    out.flushes = bench.read(uint16_t(reg::buffer_counter + 9));
    return out;
}

void expect_one_flush(Bench& bench, const Flushed& before, int injected) {
    Flushed after = flush_counts(bench);
    uint32_t flags = bench.read(reg::flags);
    expect(bench, "uncorrectable_count", after.uncorrectable - before.uncorrectable == uint32_t(injected),
           "the shared buffer counted %u uncorrectable words for %d injected", after.uncorrectable - before.uncorrectable,
           injected);
    expect(bench, "flush_count", after.flushes - before.flushes == uint32_t(injected),
           "%u buffer flushes counted for %d injected errors", after.flushes - before.flushes, injected);
    expect(bench, "flush_flag", (flags & 1) != 0, "FLAGS %X, bit 0 (buffer flushed) clear after a flush", flags);
    bench.write(reg::flags, {0xF});
}

// the flush reaches the merge through two boundary stages after tap_top's flush
constexpr int merge_flush_stages = 2;

// Flush between selection and release. A longest mirror frame F on port 0 is
// released just ahead of the 64-byte frame G on port 1, and the monitor reader
// reads a link word of F every fourth cycle while G waits. A link read is
// picked whose uncorrectable result reaches the merge in RELOAD, VERDICT or
// RELEASE of the decision that releases G, and the word is damaged in the
// cycle of the read.
void model_flush_decision(Bench& bench) {
    Design& d = begin_case(bench, "model_flush_decision");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    uint32_t delay = bench.config.release_delay;
    Trace trace;
    Allow allow;
    std::set<int> positions;
    int attempts = 0;

    for (; attempts < 12 && positions.size() < 3; attempts++) {
        if (!wait_idle(bench, d, 200 * us))
            fail(bench, "buffer not idle before attempt %d", attempts);
        Flushed before = flush_counts(bench);
        bench.write(reg::flags, {0xF});
        size_t first_descriptor = trace.descriptors.size(), first_release = trace.releases.size();
        uint64_t open = bench.now() + 200 * ns;
        auto older = launch(bench, 0, model_mirror, 512, open, "frame read during the flush");
        // the offset moves G's deadline against F's link reads from one attempt to the next
        auto target = launch(bench, 1, model_mirror, 64, open + uint64_t(100 + 30 * (attempts % 8)) * ns,
                             "frame selected at the flush");
        older->losable = target->losable = true;

        // the link read to damage, and the cycle its result reaches the merge
        std::optional<Trace::Descriptor> f, g;
        uint64_t flip_cycle = 0, arrival = 0, restore = 0, flush_seen = 0, release_after = 0;
        int flipped_address = -1, position = -1;
        bool selected = false, cancelled = true, cleared = false;
        clocked(bench, d, trace, [&] {
            uint64_t cycle = trace.cycle();
            if (flipped_address >= 0 && cycle == restore) {
                flip_word(*d.link_ram, flipped_address);
                flipped_address = -flipped_address - 2;
            }

            // at the flush and in the cycles after it
            if (flip_cycle && d.merge_flush.bit(0) && !flush_seen) {
                flush_seen = cycle;
                selected = (d.port.bits(0, 8) & 2) != 0;
            }
            if (flush_seen && cycle == flush_seen + 1)
                cleared = d.port.bits(0, 8) == 0 && d.valid.bits(0, 8) == 0;
            if (flush_seen && (d.release_valid.bit(0) || (cycle > flush_seen && (d.release_entry.bits(0, 3) & 3)))) {
                cancelled = false;
                release_after = release_after ? release_after : cycle;
            }

            if (!f)
                f = descriptor_of(trace, 0, first_descriptor);
            if (!g)
                g = descriptor_of(trace, 1, first_descriptor);
            if (flip_cycle || !f || !g || !d.link_request.bit(0))
                return;
            if (!release_of(trace, 0, f->stamp, first_release) || release_of(trace, 1, g->stamp, first_release))
                return;
            if (!(d.valid.bits(0, 8) & 2) || !(d.status.bits(0, 8) & 2) || d.merge_phase() < 0)
                return;
            uint64_t x = cycle + 4 + merge_flush_stages;
            int at = (d.merge_phase() + 4 + merge_flush_stages) % 5;
            if (at > release_phase || positions.count(at))
                return;
            uint64_t choice = x - uint64_t(at + 1);
            uint64_t verdict = choice + 2;
            auto due = [&](uint64_t when) { return int32_t(trace.time_at(when) - delay - g->stamp) >= 0; };
            if (!due(verdict) || due(verdict - 5))
                return;
            flipped_address = int(d.link_request.bits(1, 12));
            flip_word(*d.link_ram, flipped_address);
            flip_cycle = cycle;
            arrival = x;
            restore = cycle + 1;
            position = at;
        });
        bench.wait_for([&] { return (flip_cycle && trace.cycle() > arrival + 80) ||
                                    (g && release_of(trace, 1, g->stamp, first_release)); },
                       60 * us);
        if (!flip_cycle) {
            note("attempt %d: no link read fell on the decision that releases G", attempts);
            bench.drain(40 * us);
            bench.watcher = nullptr;
            continue;
        }

        uint32_t verdict_time = trace.time_at(arrival - uint64_t(position + 1) + 2);
        bool would_release = int32_t(verdict_time - delay - g->stamp) >= 0;
        bench.watcher = nullptr;
        note("attempt %d: link word %d read in cycle %llu, flush reaches the merge in its %s, G stamp %08X due at "
             "VERDICT (timebase %08X), merge saw the flush in cycle %llu",
             attempts, -flipped_address - 2, (unsigned long long)flip_cycle, phase_names[position], g->stamp,
             verdict_time, (unsigned long long)flush_seen);
        expect(bench, "flush_timing", flush_seen == arrival, "flush reached the merge in cycle %llu, expected %llu",
               (unsigned long long)flush_seen, (unsigned long long)arrival);
        expect(bench, "selected", selected, "G (port 1) was not the selected head when the flush arrived");
        expect(bench, "would_release", would_release, "the cancelled decision would not have released G");
        expect(bench, "cancelled", cancelled, "a release or output queue write in cycle %llu, after the flush in cycle %llu",
               (unsigned long long)release_after, (unsigned long long)flush_seen);
        expect(bench, "heads_cleared", cleared, "selection or head registers not cleared after the flush");
        positions.insert(position);

        bench.run_for(2 * us);
        expect_idle(bench, d, "after the refill");
        expect_one_flush(bench, before, 1);
        allow.uncorrectable[9]++;

        // a frame after the refill leaves as usual
        clocked(bench, d, trace, nullptr);
        auto after = launch(bench, 0, model_mirror, 64, bench.now(), "first frame after the refill");
        bench.drain(40 * us);
        expect(bench, "selected_never_left", target->monitor_index < 0, "G left on the monitor port after its decision "
               "was cancelled");
        expect(bench, "next_frame", after->monitor_index >= 0, "the frame sent after the refill did not leave");
        bench.watcher = nullptr;
    }
    expect(bench, "exercised", !positions.empty(), "no attempt in %d placed the flush inside the releasing decision",
           attempts);
    std::string covered;
    for (int at : positions)
        covered += std::string(covered.empty() ? "" : ", ") + phase_names[at];
    note("flush placed in %s over %d attempts", covered.c_str(), attempts);
    settle(bench);
    check_case_counters(bench, start, allow);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// Flush with a head load in flight. The monitor reader is held off its queue
// while a 64-byte frame F is released into it. When the copy engine finishes the
// 64-byte frame G on port 1 (done stage, two cycles before the descriptor write),
// the hold is dropped, so the reader fetches F's entry within two cycles. That
// entry is damaged in the cycle of its read, and the flush reaches the merge
// while the read that fills port 1's empty head is in flight.
void model_flush_head_load(Bench& bench) {
    Design& d = begin_case(bench, "model_flush_head_load");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Allow allow;
    Trace trace;
    int done = 0;

    for (int attempt = 0; attempt < 4 && done == 0; attempt++) {
        if (!wait_idle(bench, d, 200 * us))
            fail(bench, "buffer not idle before attempt %d", attempt);
        Flushed before = flush_counts(bench);
        bench.write(reg::flags, {0xF});
        size_t first_release = trace.releases.size();
        clocked(bench, d, trace, nullptr);
        d.monitor_queue_ready.hold(bench, 7, 0);
        auto held = launch(bench, 0, model_mirror, 64, bench.now(), "entry damaged in the monitor queue");
        held->losable = true;
        bench.wait_for([&] { return !trace.releases.empty() && trace.releases.size() > first_release; }, 60 * us);

        auto target = launch(bench, 1, model_mirror, 64, bench.now(), "head load in flight at the flush");
        target->losable = true;
        uint64_t unheld = 0, read_cycle = 0, landing = 0;
        int address = -1;
        bool restored = false, in_flight = false, reader_read = false;
        uint64_t flush_seen = 0;
        bool valid_after = false, released_after = false;
        clocked(bench, d, trace, [&] {
            uint64_t cycle = trace.cycle();
            if (!unheld && d.done.bit(0) && d.done.bits(1, 3) == 1) {
                unheld = cycle;
                d.monitor_queue_ready.release(bench);
            }
            if (unheld && !read_cycle && d.monitor_queue_request.bit(0)) {
                read_cycle = cycle;
                address = int(d.monitor_queue_read.bits(0, 11));
                flip_word(*d.monitor_queue_ram, address);
            } else if (read_cycle && !restored) {
                flip_word(*d.monitor_queue_ram, address);
                restored = true;
            }
            uint64_t flight = d.flight.bits(0, 8), arrival = d.arrival.bits(8, 4);
            bool loading = (d.request.bits(0, 8) & 2) || (flight & 0xF) == 0x9 || ((flight >> 4) & 0xF) == 0x9 ||
                           arrival == 0x9;
            if (d.flush.bit(0) && !flush_seen) {
                flush_seen = cycle;
                in_flight = loading;
            }
            if ((d.request.bits(0, 8) & 2) && !landing)
                landing = cycle + 3;
            if (flush_seen && cycle > flush_seen) {
                valid_after |= (d.valid.bits(0, 8) & 2) != 0;
                released_after |= d.release_valid.bit(0);
            }
            reader_read |= d.monitor_beat_read.bit(0);
        });
        bench.wait_for([&] { return flush_seen && trace.cycle() > flush_seen + 40; }, 60 * us);
        if (!flush_seen) {
            fail(bench, "attempt %d: no flush followed the damaged monitor queue entry", attempt);
            d.monitor_queue_ready.release(bench);
            bench.drain(40 * us);
            bench.watcher = nullptr;
            continue;
        }
        note("attempt %d: hold dropped in cycle %llu, entry %d read in cycle %llu, head load lands in cycle %llu, "
             "merge saw the flush in cycle %llu",
             attempt, (unsigned long long)unheld, address, (unsigned long long)read_cycle, (unsigned long long)landing,
             (unsigned long long)flush_seen);
        if (!in_flight) {
            note("attempt %d: the head load was not in flight at the flush, trying again", attempt);
            bench.drain(40 * us);
            bench.watcher = nullptr;
            allow.uncorrectable[9]++;
            bench.write(reg::flags, {0xF});
            continue;
        }
        done++;
        bench.run_for(5 * us);
        expect(bench, "head_empty", !valid_after, "port 1's head register was loaded after the flush");
        expect(bench, "no_release", !released_after, "a descriptor was released after the flush with no new frame");
        expect(bench, "reader_idle", !reader_read, "the monitor reader read a cell");
        expect_idle(bench, d, "after the refill");
        expect_one_flush(bench, before, 1);
        allow.uncorrectable[9]++;

        // a new frame after the refill
        auto after = launch(bench, 1, model_mirror, 64, bench.now(), "first frame after the refill");
        bench.drain(40 * us);
        bench.watcher = nullptr;
        expect(bench, "dropped_frames", held->monitor_index < 0 && target->monitor_index < 0,
               "a frame from before the flush left (held %d, in flight %d)", held->monitor_index, target->monitor_index);
        expect(bench, "next_frame", after->monitor_index >= 0, "the frame sent after the refill did not leave");
    }
    expect(bench, "exercised", done > 0, "no attempt caught the head load in flight");
    settle(bench);
    check_case_counters(bench, start, allow);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// Flush while the monitor reader is inside a frame. G is a longest mirror frame
// on port 1 and H a longest frame on port 2 whose copy overlaps G's read, so
// the copy engine pops a cell every 16 cycles. When the monitor reader has read
// the first beat of G's second cell, the prefetched free list word at the head
// of the queue is damaged, and the flush follows at the next pop.
void model_flush_reader(Bench& bench) {
    Design& d = begin_case(bench, "model_flush_reader");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Allow allow;
    Trace trace;
    if (!wait_idle(bench, d, 200 * us))
        fail(bench, "buffer not idle at the start");
    Flushed before = flush_counts(bench);
    bench.write(reg::flags, {0xF});
    clocked(bench, d, trace, nullptr);
    uint64_t open = bench.now() + 200 * ns;
    auto frame = launch(bench, 1, model_mirror, 1536, open, "read at the flush");
    auto copying = launch(bench, 2, model_mirror, 1536, open + 3500 * ns, "copied at the flush");
    frame->losable = copying->losable = true;

    std::optional<Trace::Descriptor> g;
    int beats = 0;
    uint64_t injected = 0, flush_seen = 0;
    int walk_mode = -1, beats_left = -1, reads_after = 0, mode_after = -1;
    clocked(bench, d, trace, [&] {
        uint64_t cycle = trace.cycle();
        if (!g)
            g = descriptor_of(trace, 1, 0);
        if (g && d.monitor_beat_read.bit(0)) {
            uint64_t address = d.monitor_beat_address.bits(0, 13);
            if (beats > 0 || address == uint64_t(g->cell) << 1)
                beats++;
        }
        if (beats >= 3 && !injected && d.queued.bits(0, 3) > 0) {
            uint64_t word = d.slots.bits(0, 18);
            d.slots.set(0, 18, word ^ 3);
            bench.top->eval();
            injected = cycle;
        }
        if (d.flush.bit(0) && !flush_seen) {
            flush_seen = cycle;
            walk_mode = d.reader_mode(false);
            beats_left = int(d.monitor_walk.bits(30, 6));
        } else if (flush_seen && cycle == flush_seen + 1) {
            mode_after = d.reader_mode(false) | d.reader_mode(true);
        }
        if (flush_seen && cycle > flush_seen)
            reads_after += d.monitor_beat_read.bit(0) + d.capture_beat_read.bit(0);
    });
    bench.wait_for([&] { return flush_seen && trace.cycle() > flush_seen + 40; }, 80 * us);
    note("G first cell %d, damaged prefetch word at its third beat read (cycle %llu), merge saw the flush in cycle "
         "%llu with the reader in mode %d and %d beats to go",
         g ? g->cell : -1, (unsigned long long)injected, (unsigned long long)flush_seen, walk_mode, beats_left);
    expect(bench, "injected", injected != 0, "the monitor reader never reached G's second cell");
    expect(bench, "flushed", flush_seen != 0 && flush_seen < injected + 40,
           "no flush within 40 cycles of the damaged free list word");
    expect(bench, "inside_frame", walk_mode == 1 && beats_left > 0, "reader not inside G at the flush (mode %d, %d beats "
           "to go)", walk_mode, beats_left);
    expect(bench, "abandoned", mode_after == 0 && reads_after == 0,
           "readers not idle after the flush (mode %d, %d beat reads after)", mode_after, reads_after);
    bench.run_for(5 * us);
    expect_idle(bench, d, "after the refill");
    expect_one_flush(bench, before, 1);
    allow.uncorrectable[9]++;

    auto after = launch(bench, 1, model_mirror, 64, bench.now(), "first frame after the refill");
    settle(bench);
    bench.watcher = nullptr;
    expect(bench, "nothing_of_frame", frame->monitor_index < 0, "G left the monitor port");
    expect(bench, "next_frame", after->monitor_index >= 0, "the frame sent after the refill did not leave whole");
    check_case_counters(bench, start, allow);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// Flush with the quarantine counts apart. The capture reader is held off its
// queue while the monitor reader passes both cells of a quarantined frame Q.
// When the hold is dropped, the capture reader reads Q's first link word, which
// is damaged in the cycle of its read, so the flush comes with the counts two
// and one.
void model_flush_counts(Bench& bench) {
    Design& d = begin_case(bench, "model_flush_counts");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Allow allow;
    Trace trace;
    if (!wait_idle(bench, d, 200 * us))
        fail(bench, "buffer not idle at the start");
    Flushed before = flush_counts(bench);
    bench.write(reg::flags, {0xF});
    clocked(bench, d, trace, nullptr);
    d.capture_queue_ready.hold(bench, 7, 0);
    auto first = launch(bench, 0, model_quarantine, 128, bench.now(), "quarantined frame at the flush");
    first->losable = true;
    bool ahead = bench.wait_for([&] { return d.passed(false) - d.passed(true) == 2 && d.reader_mode(false) == 0; },
                                60 * us);
    uint32_t monitor_before = d.passed(false), capture_before = d.passed(true);
    expect(bench, "counts_apart", ahead, "monitor count %u, capture count %u before the flush", monitor_before,
           capture_before);

    std::optional<Trace::Descriptor> q = descriptor_of(trace, 0, 0);
    uint64_t read_cycle = 0, flush_seen = 0;
    int address = -1;
    bool restored = false;
    uint32_t monitor_at = 0, capture_at = 0, monitor_after = 99, capture_after = 99;
    clocked(bench, d, trace, [&] {
        uint64_t cycle = trace.cycle();
        if (!read_cycle && q && d.link_request.bit(0) && int(d.link_request.bits(1, 12)) == q->cell) {
            read_cycle = cycle;
            address = q->cell;
            flip_word(*d.link_ram, address);
        } else if (read_cycle && !restored) {
            flip_word(*d.link_ram, address);
            restored = true;
        }
        if (d.flush.bit(0) && !flush_seen) {
            flush_seen = cycle;
            monitor_at = d.passed(false);
            capture_at = d.passed(true);
        } else if (flush_seen && cycle == flush_seen + 1) {
            monitor_after = d.passed(false);
            capture_after = d.passed(true);
        }
    });
    d.capture_queue_ready.release(bench);
    bench.wait_for([&] { return flush_seen && trace.cycle() > flush_seen + 40; }, 20 * us);
    note("Q first cell %d, link word read in cycle %llu, merge saw the flush in cycle %llu with counts %u and %u, "
         "then %u and %u",
         q ? q->cell : -1, (unsigned long long)read_cycle, (unsigned long long)flush_seen, monitor_at, capture_at,
         monitor_after, capture_after);
    expect(bench, "flushed", flush_seen != 0, "no flush followed the damaged link word");
    expect(bench, "apart_at_flush", monitor_at != capture_at, "counts equal at the flush (%u)", monitor_at);
    expect(bench, "counts_cleared", monitor_after == 0 && capture_after == 0,
           "quarantine counts %u and %u after the flush", monitor_after, capture_after);
    bench.run_for(5 * us);
    expect_idle(bench, d, "after the refill");
    expect_one_flush(bench, before, 1);
    allow.uncorrectable[9]++;

    // the next quarantined frame: its one cell is freed once, after both readers read it
    size_t from = trace.descriptors.size();
    int frees = 0;
    bool early = false;
    std::array<int, 2> reads{};
    std::optional<Trace::Descriptor> next;
    clocked(bench, d, trace, [&] {
        if (!next)
            next = descriptor_of(trace, 1, from);
        if (!next)
            return;
        uint64_t cell = uint64_t(next->cell);
        if (d.monitor_beat_read.bit(0) && d.monitor_beat_address.bits(1, 12) == cell)
            reads[0]++;
        if (d.capture_beat_read.bit(0) && d.capture_beat_address.bits(1, 12) == cell)
            reads[1]++;
        for (bool capture : {false, true}) {
            const Signal& free = capture ? d.capture_free : d.monitor_free;
            const Signal& which = capture ? d.capture_free_cell : d.monitor_free_cell;
            if (free.bit(0) && which.bits(0, 12) == cell) {
                frees++;
                early |= reads[0] < 2 || reads[1] < 2;
            }
        }
    });
    auto second = launch(bench, 1, model_quarantine, 64, bench.now(), "quarantined frame after the refill");
    settle(bench);
    bench.watcher = nullptr;
    note("second frame cell %d: %d and %d beat reads, %d frees", next ? next->cell : -1, reads[0], reads[1], frees);
    expect(bench, "freed_once", frees == 1, "the second frame's cell was freed %d times", frees);
    expect(bench, "freed_after_both", !early, "the cell was freed before both readers had read it");
    expect(bench, "both_outputs", second->monitor_index >= 0 && second->capture_index >= 0,
           "the second frame left on monitor %d and capture %d", second->monitor_index >= 0,
           second->capture_index >= 0);
    check_case_counters(bench, start, allow);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// two frames launched a set time apart: A, the longest, on port 0 and B, 64
// bytes, on port 1; the offset is tuned between attempts so that B's stamp is
// one count above A's
struct Pair {
    std::shared_ptr<Sent> older, newer;
    size_t first_descriptor = 0, first_release = 0;
    std::optional<Trace::Descriptor> a, b;
};

Pair launch_pair(Bench& bench, Trace& trace, double offset_ns, const char* note) {
    Pair pair;
    pair.first_descriptor = trace.descriptors.size();
    pair.first_release = trace.releases.size();
    uint64_t open = bench.now() + 200 * ns;
    pair.older = launch(bench, 0, model_mirror, 1536, open, note);
    pair.newer = launch(bench, 1, model_mirror, 64, open + uint64_t(offset_ns * 1000.0), "newer frame");
    pair.older->losable = true;
    return pair;
}

// waits until both frames have been decided, and returns whether they were
bool resolve(Bench& bench, Trace& trace, Pair& pair, uint64_t timeout_ps) {
    return bench.wait_for(
        [&] {
            if (!pair.a)
                pair.a = descriptor_of(trace, 0, pair.first_descriptor);
            if (!pair.b)
                pair.b = descriptor_of(trace, 1, pair.first_descriptor);
            return pair.a && pair.b && release_of(trace, 0, pair.a->stamp, pair.first_release) &&
                   release_of(trace, 1, pair.b->stamp, pair.first_release);
        },
        timeout_ps);
}

double tune(double offset_ns, int32_t difference) {
    return std::clamp(offset_ns + 3.0 * double(1 - difference), 0.0, 40.0);
}

uint32_t to_gray(uint32_t value) { return value ^ (value >> 1); }

uint32_t from_gray(uint32_t gray) {
    for (int shift = 1; shift < 32; shift <<= 1)
        gray ^= gray >> shift;
    return gray;
}

// A TIMEBASE_LOAD value 2^30 to 3 x 2^30 ahead of `from`. The core may read a
// mix of old and new gray bits for two cycles after a load, and a mix ahead of
// the new count holds the clamp off until the count passes it. The value
// therefore differs from the count in one or two gray bits above bit 15, every
// partial mix of those lies over 2^30 behind, and its low half sits 32 below
// the top, so no mix runs more than 31 counts ahead. Near a quarter boundary
// there is no such value.
uint32_t quiet_load(uint32_t from) {
    const uint32_t high = 0xFFFF0000u;
    uint32_t gray = to_gray(from);
    for (int first = 31; first >= 16; first--)
        for (int second = first; second >= 16; second--) {
            uint32_t flips = (1u << first) | (1u << second);
            uint32_t target = (from_gray(gray ^ flips) & high) | 0xFFE0u;
            uint32_t jump = target - from;
            if (jump < 0x40100000u || jump > 0xBFF00000u)
                continue;
            bool behind = true;
            for (uint32_t part : {0u, 1u << first, 1u << second})
                if (part != flips)
                    behind = behind && (from_gray(gray ^ part) & high) - (target & high) >= 0x40020000u;
            if (behind)
                return target;
        }
    return 0;
}

// Late test across a timebase step: B (stamp s + 1) is released and A (stamp
// s) reaches the merge after it, with a short release delay.
void late_pair_case(Bench& bench, bool clamp_case) {
    Design& d = begin_case(bench, clamp_case ? "model_clamp_release" : "model_late_age_latch");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Trace trace;
    uint32_t saved_delay = bench.config.release_delay;
    set_release_delay(bench, 100);
    double offset = 8.0;
    int older = 0, exact = 0, attempts = 0;
    std::vector<std::shared_ptr<Sent>> discarded, kept, released;

    // stamps one apart and a clamp in B's release cycle meet in about one attempt in three
    for (; attempts < 30 && exact == 0; attempts++) {
        if (!wait_idle(bench, d, 200 * us))
            fail(bench, "buffer not idle before attempt %d", attempts);
        clocked(bench, d, trace, nullptr);
        if (clamp_case) {
            // a quiet spell of more than 2^30 counts, so the clamp acts after every step
            auto block_turn = [&] {
                uint32_t low = d.timebase() & 0xFFFFu;
                if (low > 0xE000u)
                    bench.run_for(uint64_t(0x10000u - low + 64) * 8 * ns);
            };
            block_turn();
            uint32_t load = quiet_load(d.timebase());
            if (!load) {
                // off the quarter boundary first
                bench.write(reg::timebase_load, {from_gray(to_gray(d.timebase()) ^ (1u << 28))});
                bench.run_for(1 * us);
                block_turn();
                load = quiet_load(d.timebase());
            }
            if (!load) {
                fail(bench, "attempt %d: no timebase load value for the count %08X", attempts, d.timebase());
                break;
            }

            struct Sample {
                uint32_t now, last;
            };
            std::vector<Sample> samples;
            clocked(bench, d, trace,
                    [&] { samples.push_back({d.timebase(), uint32_t(d.last_released.bits(0, 32))}); });
            bench.write(reg::timebase_load, {load});
            bench.run_for(3 * us);
            clocked(bench, d, trace, nullptr);

            // the rule in every cycle, on the timebase that the core read
            int broken = 0;
            char first[120] = "";
            for (size_t k = 1; k < samples.size(); k++) {
                const Sample& before = samples[k - 1];
                uint32_t rule = before.now - before.last > 0x40000000u ? before.now - 0x40000000u : before.last;
                if (samples[k].last != rule && broken++ == 0)
                    std::snprintf(first, sizeof first, ", first %08X where the rule gives %08X (timebase %08X)",
                                  samples[k].last, rule, before.now);
            }
            expect(bench, "clamp_rule", broken == 0,
                   "attempt %d: the last released stamp left the clamp rule in %d of %zu cycles%s", attempts, broken,
                   samples.size(), first);

            // held at the newest timebase read since the load, two cycles of mixes aside
            size_t arrived = samples.size();
            for (size_t k = 0; k < samples.size() && arrived == samples.size(); k++)
                if (samples[k].now - load < 0x100000u)
                    arrived = k;
            uint32_t newest = load;
            for (size_t k = arrived + 2; k + 1 < samples.size(); k++)
                if (int32_t(samples[k].now - newest) > 0)
                    newest = samples[k].now;
            uint32_t held = samples.empty() ? 0 : samples.back().last;
            expect(bench, "clamp_holds", arrived + 3 < samples.size() && held == newest - 0x40000000u,
                   "attempt %d: 3 us after the timebase load of %08X the last released stamp is %08X, %08X behind "
                   "the newest timebase %08X read since the load",
                   attempts, load, held, newest - held, newest);
        }

        // B's release cycle: the clamp, and the last released stamp one cycle later
        Pair pair = launch_pair(bench, trace, offset, "older frame, reaches the merge after the newer one");
        uint64_t b_release = 0;
        bool clamp_at_release = false;
        uint32_t released_after = 0;
        clocked(bench, d, trace, [&] {
            uint64_t cycle = trace.cycle();
            if (!pair.b)
                pair.b = descriptor_of(trace, 1, pair.first_descriptor);
            if (!b_release && pair.b && d.kept.bit(0) && d.port.bits(0, 8) == 2) {
                b_release = cycle;
                clamp_at_release = d.clamp.bit(0);
            } else if (b_release && cycle == b_release + 1) {
                released_after = uint32_t(d.last_released.bits(0, 32));
            }
        });
        bool resolved = resolve(bench, trace, pair, 80 * us);
        expect(bench, "resolved", resolved, "attempt %d: the pair was not released or discarded within 80 us", attempts);
        if (!resolved)
            break;
        int32_t difference = int32_t(pair.b->stamp - pair.a->stamp);
        std::optional<Trace::Release> a = release_of(trace, 0, pair.a->stamp, pair.first_release);
        std::optional<Trace::Release> b = release_of(trace, 1, pair.b->stamp, pair.first_release);
        uint32_t choose_time = trace.time_at(a->cycle - 4), verdict_time = trace.time_at(a->cycle - 1);
        note("attempt %d: stamps A %08X B %08X (B - A = %d), B released in cycle %llu%s, A %s in cycle %llu with the "
             "timebase %08X one cycle before CHOOSE and %08X at VERDICT",
             attempts, pair.a->stamp, pair.b->stamp, difference, (unsigned long long)b->cycle,
             clamp_case ? (clamp_at_release ? " with the clamp" : " without the clamp") : "",
             a->late ? "discarded" : "released", (unsigned long long)a->cycle, choose_time, verdict_time);
        expect(bench, "order_of_decisions", b->cycle < a->cycle, "A was decided before B");
        if (difference >= 1) {
            older++;
            discarded.push_back(pair.older);
            expect(bench, "late", a->late, "A (stamp %08X) released after B (stamp %08X)", pair.a->stamp, pair.b->stamp);
            expect(bench, "last_released", released_after == pair.b->stamp,
                   "last released stamp %08X after B's release, B's stamp %08X", released_after, pair.b->stamp);
        }
        kept.push_back(pair.newer);
        if (!a->late)
            released.push_back(pair.older);
        bool counts = difference == 1 && (!clamp_case || clamp_at_release);
        if (counts) {
            exact++;
            expect(bench, "timebase_step", verdict_time != choose_time,
                   "the timebase did not step between the latch before CHOOSE and VERDICT");
        }
        offset = tune(offset, difference);
        bench.drain(20 * us);
    }
    expect(bench, "exercised", exact > 0, "no attempt in %d gave stamps one count apart%s", attempts,
           clamp_case ? " with B released in a clamp cycle" : "");
    settle(bench);
    bench.watcher = nullptr;
    set_release_delay(bench, saved_delay);
    for (const auto& frame : discarded)
        expect(bench, "not_sent", frame->monitor_index < 0, "frame %d, older than a released frame, left the monitor "
               "port", frame->id);
    for (const auto& frame : kept)
        expect(bench, "newer_sent", frame->monitor_index >= 0, "frame %d never left", frame->id);
    for (const auto& frame : released)
        expect(bench, "released_sent", frame->monitor_index >= 0, "frame %d was released and never left", frame->id);
    Counters delta = check_case_counters(bench, start, Allow());
    expect(bench, "late_count", delta.merge[1] == uint32_t(older), "%u late discards counted, %d frames were older",
           delta.merge[1], older);
    expect(bench, "discards_freed", delta.buffer[10] == uint32_t(older), "%u discarded frames freed, %d late",
           delta.buffer[10], older);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// loads a triplicated register with a new value between two core clock edges,
// all three copies together, so that no voter disagrees
void load_register(Bench& bench, const FaultSite& site, uint32_t from, uint32_t to) {
    for (int bit = 0; bit < site.width && bit < 32; bit++)
        if (((from ^ to) >> bit) & 1)
            for (int copy = 0; copy < 3; copy++)
                flip_register(site, copy, bit);
    bench.top->eval();
}

// Descriptor written near the release deadline. The release delay is held at
// 4,000 counts until A's descriptor is written, and is loaded in that cycle
// through the triplicated-register hook with the value that puts A's deadline
// exactly `margin` counts later. B's deadline, one count after A's, is then also
// in the future, so the run behaves as if the delay had been set from the start.
void model_merge_visibility(Bench& bench) {
    Design& d = begin_case(bench, "model_merge_visibility");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Trace trace;
    uint32_t saved_delay = bench.config.release_delay;
    const FaultSite* delay_register = nullptr;
    for (const FaultSite& site : fault_sites().registers)
        if (site.name == "TOP.tap_top.registers.release_delay_r")
            delay_register = &site;
    if (!delay_register) {
        fail(bench, "no fault site TOP.tap_top.registers.release_delay_r");
        return;
    }
    // descriptor write and merge queue to head, and one decision period, in the
    // specification's release delay: 14 core cycles, 20.6 counts
    const int32_t visibility = 21;
    const uint32_t holding = 4000;
    if (!wait_idle(bench, d, 200 * us))
        fail(bench, "buffer not idle at the start");
    set_release_delay(bench, holding);

    struct Run {
        int32_t margin, difference;
        Pair pair;
        bool late, a_first;
    };
    std::vector<Run> runs;
    double offset = 8.0;
    int32_t margin = 1;
    uint32_t current = holding;
    // each port's timebase copy can lag by two counts, so only about half of
    // the runs give stamps one apart, and six runs per margin are allowed
    while (margin <= 40 && runs.size() < 240) {
        clocked(bench, d, trace, nullptr);
        Pair pair = launch_pair(bench, trace, offset, "older frame written near its deadline");
        int32_t written = 0;
        clocked(bench, d, trace, [&] {
            if (written || trace.descriptors.size() <= pair.first_descriptor)
                return;
            const Trace::Descriptor& last = trace.descriptors.back();
            if (last.cycle != trace.cycle() || last.port != 0)
                return;
            written = int32_t(last.now - last.stamp);
            uint32_t delay = uint32_t(written + margin);
            load_register(bench, *delay_register, current, delay);
            current = delay;
        });
        bool resolved = resolve(bench, trace, pair, 100 * us);
        expect(bench, "resolved", resolved, "run %zu: the pair was not decided within 100 us", runs.size());
        bench.watcher = nullptr;
        load_register(bench, *delay_register, current, holding);
        current = holding;
        if (!resolved)
            break;
        Run run{margin, int32_t(pair.b->stamp - pair.a->stamp), pair, false, false};
        std::optional<Trace::Release> a = release_of(trace, 0, pair.a->stamp, pair.first_release);
        std::optional<Trace::Release> b = release_of(trace, 1, pair.b->stamp, pair.first_release);
        run.late = a->late;
        run.a_first = !a->late && a->cycle < b->cycle;
        note("run %zu: A written %d counts after its SFD, delay %d, margin %d, B - A = %d: %s", runs.size(), written,
             written + margin, margin, run.difference,
             run.late ? "A discarded" : run.a_first ? "A then B" : "B then A");
        runs.push_back(run);
        offset = tune(offset, run.difference);
        if (run.difference == 1)
            margin++;
    }
    set_release_delay(bench, saved_delay);
    settle(bench);
    bench.watcher = nullptr;

    int late = 0, on_time = 0;
    for (size_t i = 0; i < runs.size(); i++) {
        const Run& run = runs[i];
        const Sent& a = *run.pair.older;
        const Sent& b = *run.pair.newer;
        late += run.late;
        expect(bench, "newer_sent", b.monitor_index >= 0, "run %zu: B never left", i);
        if (run.difference < 0)
            continue;
        if (run.margin >= visibility) {
            on_time++;
            expect(bench, "on_time", !run.late && run.a_first, "run %zu: A written %d counts before its deadline was %s",
                   i, run.margin, run.late ? "discarded" : "released after B");
            expect(bench, "on_time_order", a.monitor_index >= 0 && a.monitor_index < b.monitor_index,
                   "run %zu: monitor order A %d, B %d", i, a.monitor_index, b.monitor_index);
        } else if (run.difference >= 1) {
            bool ordered = run.late ? a.monitor_index < 0
                                    : run.a_first && a.monitor_index >= 0 && a.monitor_index < b.monitor_index;
            expect(bench, "stamp_order", ordered, "run %zu, margin %d: A %s, monitor order A %d, B %d", i, run.margin,
                   run.late ? "discarded" : "released", a.monitor_index, b.monitor_index);
        }
    }
    note("%zu runs, margin 1 to %d reached, %d with A on time by the specification, %d with A discarded", runs.size(),
         margin - 1, on_time, late);
    expect(bench, "covered", margin > 40, "margins covered only up to %d", margin - 1);
    Counters delta = check_case_counters(bench, start, Allow());
    expect(bench, "late_count", delta.merge[1] == uint32_t(late), "%u late discards counted, %d seen", delta.merge[1],
           late);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}

// Discard walk beside a quarantine free. The capture egress handshake is held
// (valid toward the egress and ready toward the buffer) until the monitor
// reader starts walking the late frame M, and then let go, so that the capture
// reader frees Q's cells while M's cells are freed by the walk.
void model_discard_walk_push(Bench& bench) {
    Design& d = begin_case(bench, "model_discard_walk_push");
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Trace trace;
    if (!wait_idle(bench, d, 200 * us))
        fail(bench, "buffer not idle at the start");
    uint32_t saved_delay = bench.config.release_delay;
    uint32_t passed_before = d.passed(false);
    set_release_delay(bench, 100);
    clocked(bench, d, trace, nullptr);
    d.egress_valid.hold(bench, 2, 0);
    d.egress_ready.hold(bench, 2, 0);
    uint64_t open = bench.now() + 200 * ns;
    auto late_frame = launch(bench, 0, model_mirror, 1536, open, "late, walked as a discard");
    auto quarantined = launch(bench, 1, model_quarantine, 512, open + 100 * ns, "quarantined, freed during the walk");
    late_frame->losable = true;

    int walk_frees = 0, capture_frees = 0, capture_during = 0, both = 0, walk_cycles = 0, off_slot = 0;
    uint64_t walk_start = 0, walk_end = 0;
    uint32_t passed_at_walk = 0;
    clocked(bench, d, trace, [&] {
        uint64_t cycle = trace.cycle();
        bool walking = d.reader_mode(false) == 1 && d.monitor_walk.bit(36);
        bool monitor = d.monitor_free.bit(0), capture = d.capture_free.bit(0);
        both += monitor && capture;
        if (walking) {
            if (!walk_start) {
                walk_start = cycle;
                passed_at_walk = d.passed(false) - passed_before;
                d.egress_valid.release(bench);
                d.egress_ready.release(bench);
            }
            walk_cycles++;
            off_slot += monitor && d.read_slot.bit(0);
            walk_frees += monitor;
            walk_end = cycle;
        }
        capture_frees += capture;
        capture_during += capture && walking;
    });
    bench.wait_for([&] { return walk_start && trace.cycle() > walk_end + 100; }, 80 * us);
    settle(bench);
    bench.watcher = nullptr;
    set_release_delay(bench, saved_delay);
    note("walk from cycle %llu over %d cycles, %d walk frees, %d capture frees (%d during the walk), %d cycles with "
         "two frees",
         (unsigned long long)walk_start, walk_cycles, walk_frees, capture_frees, capture_during, both);
    expect(bench, "walked", walk_start != 0 && passed_at_walk == 8,
           "the monitor reader had passed %u of Q's 8 cells when it %s", passed_at_walk,
           walk_start ? "started the walk" : "stopped, and never walked a discard");
    expect(bench, "one_push", both == 0, "%d cycles carried two free list pushes", both);
    expect(bench, "overlap", capture_during > 0, "no capture free fell inside the walk");
    expect(bench, "walk_frees", walk_frees == 24, "the walk freed %d cells of 24", walk_frees);
    expect(bench, "read_slot", off_slot == 0, "%d walk frees outside the monitor reader's read slot", off_slot);
    expect(bench, "not_sent", late_frame->monitor_index < 0, "the late frame left the monitor port");
    expect(bench, "quarantine_whole", quarantined->monitor_index >= 0 && quarantined->capture_index >= 0,
           "Q left on monitor %d and capture %d", quarantined->monitor_index >= 0, quarantined->capture_index >= 0);
    Counters delta = check_case_counters(bench, start, Allow());
    expect(bench, "late_count", delta.merge[1] == 1, "%u late discards counted", delta.merge[1]);
    expect(bench, "discard_freed", delta.buffer[10] == 1, "%u discarded frames freed", delta.buffer[10]);
    expect_idle(bench, d, "at the end");
    expect(bench, "list_overflow", trace.overflow == 0, "the free list held more than %d cells in %d cycles", cells,
           trace.overflow);
}


// design review findings 9, 12 and 13

const FaultSite* ram_site(const std::string& name) {
    for (const FaultSite& site : fault_sites().rams)
        if (site.name == name)
            return &site;
    return nullptr;
}

// A word on its way through a RAM. The first word written that `match`
// accepts gets two bits flipped once the RAM holds it and the write port has
// moved on, which is always before the reader can take it.
struct WordTrap {
    std::string ram;
    const FaultSite* site = nullptr;
    Signal write_enable, write_address, write_code, mem;
    std::function<bool(const Signal&)> match;
    std::function<void()> on_flip;
    std::array<int, 2> bits{};
    int address = -1;
    std::vector<uint64_t> code;
    uint64_t flipped_ps = 0;
    bool restored = false;

    void attach(Bench& bench, Design& d, const std::string& name) {
        ram = name;
        site = ram_site(name);
        if (!site)
            d.missing.push_back(name + " (fault site)");
        write_enable = d.get(bench, name + ".write_enable");
        write_address = d.get(bench, name + ".write_address");
        write_code = d.get(bench, name + ".write_code");
        mem = d.get(bench, name + ".mem");
    }
    bool ready() const { return site && write_enable.data && write_address.data && write_code.data && mem.data; }

    std::vector<uint64_t> read(const Signal& from, size_t index) const {
        std::vector<uint64_t> out;
        for (int k = 0; 64 * k < site->width; k++)
            out.push_back(from.bits(size_t(64 * k), std::min(64, site->width - 64 * k), index));
        return out;
    }

    void poll(Bench& bench) {
        if (!ready() || flipped_ps)
            return;
        if (address < 0) {
            if (write_enable.bit(0) && match(write_code)) {
                address = int(write_address.bits(0, 16));
                code = read(write_code, 0);
            }
            return;
        }
        bool port_moved = !write_enable.bit(0) || int(write_address.bits(0, 16)) != address;
        if (port_moved && read(mem, size_t(address)) == code) {
            for (int bit : bits)
                flip_ram(*site, address, bit);
            bench.flips++;
            flipped_ps = bench.now();
            if (on_flip)
                on_flip();
        }
    }

    void restore(Bench& bench) {
        for (int bit : bits)
            flip_ram(*site, address, bit);
        bench.flips++;
        restored = true;
    }
};

uint64_t little_endian(const Bytes& bytes, size_t at) {
    uint64_t value = 0;
    for (size_t k = 0; k < 8; k++)
        value |= uint64_t(at + k < bytes.size() ? bytes[at + k] : 0) << (8 * k);
    return value;
}

// the counters of an injection case, which TB_NEGATE can turn wrong
Counters check_injection(Bench& bench, const Checkpoint& start, Allow allow, int unit) {
    if (negated("counters")) {
        allow.uncorrectable[size_t(unit)] ^= 1;
        allow.inverted[0] ^= 1;
    }
    Counters delta = check_counters(bench, start, allow);
    expect(bench, "flag", (delta.flags & 2) != 0, "FLAGS %X, bit 1 (uncorrectable error seen) clear", delta.flags);
    bench.write(reg::flags, {0xF});
    return delta;
}

// An ingress header word damaged between its write and the header read: the
// frame is dropped and counted, and the port goes on with its next frame.
void ecc_header(Bench& bench) {
    current_case = "ecc_header";
    Design& d = design(bench);
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.stall = 0.0;
    const std::array<int, 2> ports = {2, 5};
    std::array<WordTrap, 2> traps;
    std::array<std::shared_ptr<Sent>, 2> targets;
    std::array<uint32_t, 2> sfd_count{};
    std::array<size_t, 2> after{};
    for (int n = 0; n < taps; n++) {
        offer(bench, n, 15, traffic);
        for (size_t k = 0; k < ports.size(); k++) {
            if (ports[k] != n)
                continue;
            int length = 100;
            targets[k] = bench.send(n, build_frame(catalogue.mirror[k], length, next_serial(), bench.random), 12, -1,
                                    "header word damaged");
            after[k] = bench.sent.size();
            offer(bench, n, 15, traffic);

            WordTrap& trap = traps[k];
            trap.attach(bench, d, "TOP.tap_top.tap[" + std::to_string(n) + "].port.fifo");
            trap.bits = {33, 40};
            auto frame = targets[k];
            uint32_t* seen = &sfd_count[k];
            // H0 holds the stamp, the length and the port; the stamp is matched
            // against the core's timebase at the SFD, to tell the frame from an
            // earlier one of the same length
            trap.match = [&d, frame, seen, n, length](const Signal& code) {
                if (!frame->sfd_ps)
                    return false;
                uint64_t data = code.bits(0, 64);
                int32_t distance = int32_t(uint32_t(data) - *seen);
                return (data >> 32) == ((uint64_t(n) << 11) | uint64_t(length)) && distance > -16 && distance < 16;
            };
            trap.on_flip = [&bench, frame] {
                frame->losable = true;
                bench.expected.lookups--;
                bench.expected.misses -= frame->verdict.miss;
                const Outputs& out = frame->alternatives.front();
                bench.expected.monitor -= out.monitor;
                bench.expected.capture -= out.capture;
            };
        }
    }
    for (const WordTrap& trap : traps)
        if (!trap.ready())
            fail(bench, "no write port or fault site for %s", trap.ram.c_str());
    bench.watcher = [&] {
        for (size_t k = 0; k < traps.size(); k++) {
            if (targets[k]->sfd_ps && !sfd_count[k])
                sfd_count[k] = d.timebase() | 1u;
            traps[k].poll(bench);
        }
    };
    settle(bench);
    bench.watcher = nullptr;

    Allow allow;
    allow.inverted = {0, 0};
    for (size_t k = 0; k < ports.size(); k++) {
        const Sent& frame = *targets[k];
        int later = 0, left = 0;
        for (size_t i = after[k]; i < bench.sent.size(); i++) {
            const Sent& next = *bench.sent[i];
            if (next.port != ports[k] || next.reason != Reason::good || next.alternatives.empty() ||
                !next.alternatives.front().monitor)
                continue;
            later++;
            left += next.monitor_index >= 0;
        }
        expect(bench, "injected", traps[k].flipped_ps != 0, "the header of frame %d on port %d was never seen written",
               frame.id, ports[k]);
        expect(bench, "dropped", frame.monitor_index < 0 && frame.capture_index < 0,
               "frame %d with a damaged header left on monitor %d and capture %d", frame.id, frame.monitor_index >= 0,
               frame.capture_index >= 0);
        note("port %d: H0 of frame %d at word %d damaged %.3f us after its SFD; %d of the %d kept frames after it "
             "left", ports[k], frame.id, traps[k].address, (traps[k].flipped_ps - frame.sfd_ps) * 1e-6, left, later);
        allow.header_drops[size_t(ports[k])] = 1;
        allow.uncorrectable[size_t(ports[k])] = 1;
    }
    Counters delta = check_injection(bench, start, allow, ports[0]);
    note("header drops %u and %u, uncorrectable words %u and %u", delta.port[size_t(ports[0])][5],
         delta.port[size_t(ports[1])][5], delta.uncorrectable[size_t(ports[0])], delta.uncorrectable[size_t(ports[1])]);
}

// The damaged word of each frame is restored once the monitor reader has read
// it, so that later scrub passes over a freed cell do not add to the count.
void ecc_buffer(Bench& bench) {
    current_case = "ecc_buffer";
    Design& d = design(bench);
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.stall = 0.0;

    // one frame cut to 200 bytes and one kept whole under a 1,500-byte truncation
    struct Target {
        int port, action, length;
        std::shared_ptr<Sent> frame;
        WordTrap trap;
        uint64_t read_cycle = 0;
        int passes = 0;
        bool tracking = false;
        uint32_t scrub = 0;
    };
    std::array<Target, 2> targets;
    targets[0].port = 3, targets[0].action = 4 + 5, targets[0].length = 300;
    targets[1].port = 6, targets[1].action = 4 + 9, targets[1].length = 300;
    const std::string ram = "TOP.tap_top.buffer.data_ram";
    Signal scrub = d.get(bench, ram + ".scrub_address_q");
    if (!scrub.data)
        fail(bench, "no probe %s.scrub_address_q", ram.c_str());
    for (int n = 0; n < taps; n++) {
        offer(bench, n, 15, traffic);
        for (Target& target : targets) {
            if (target.port != n)
                continue;
            const Flow& flow = catalogue.truncate[size_t(target.action - 4)];
            target.frame = bench.send(n, build_frame(flow, target.length, next_serial(), bench.random), 12, -1,
                                      "buffer word damaged");
            offer(bench, n, 15, traffic);

            // word 1 of the first beat past the headers, which holds the serial and
            // payload and so belongs to this frame alone
            size_t beat = size_t(flow.header_length() + 31) / 32;
            WordTrap& trap = target.trap;
            trap.attach(bench, d, ram);
            trap.bits = {72 + 3, 72 + 17};
            const Bytes bytes = target.frame->bytes;
            trap.match = [bytes, beat](const Signal& code) {
                for (size_t w = 0; w < 4; w++)
                    if (code.bits(72 * w, 64) != little_endian(bytes, 32 * beat + 8 * w))
                        return false;
                return true;
            };
            auto frame = target.frame;
            trap.on_flip = [frame, beat] {
                if (!negated("damage"))
                    frame->damage[0] = Damage{true, 32 * beat + 8, 32 * beat + 16};
            };
        }
    }
    if (!targets[0].trap.ready())
        fail(bench, "no write port or fault site for %s", ram.c_str());

    bool level = false;
    uint64_t cycle = 0;
    bench.watcher = [&] {
        for (Target& target : targets)
            target.trap.poll(bench);
        bool clock = d.core_clk.bit(0);
        if (clock && !level) {
            cycle++;
            uint32_t position = uint32_t(scrub.bits(0, 13));
            for (Target& target : targets) {
                WordTrap& trap = target.trap;
                if (!trap.flipped_ps || trap.restored)
                    continue;
                if (target.tracking && target.scrub == uint32_t(trap.address) && position != target.scrub)
                    target.passes++;
                target.scrub = position;
                target.tracking = true;
                if (!target.read_cycle && d.monitor_beat_read.bit(0) &&
                    d.monitor_beat_address.bits(0, 13) == uint64_t(trap.address))
                    target.read_cycle = cycle;
                if (target.read_cycle && cycle >= target.read_cycle + 4)
                    trap.restore(bench);
            }
        }
        level = clock;
    };
    settle(bench);
    bench.watcher = nullptr;

    // the damaged codeword is copied on into the monitor egress FIFO as it is,
    // so its read there counts it again
    Allow allow;
    allow.inverted = {2, 0};
    allow.uncorrectable[11] = 2;
    for (Target& target : targets) {
        const Sent& frame = *target.frame;
        bool cut = !frame.alternatives.empty() && frame.alternatives.front().cut;
        expect(bench, "injected", target.trap.flipped_ps != 0 && target.read_cycle != 0,
               "frame %d: beat written %d, damaged word read %d", frame.id, target.trap.address >= 0,
               target.read_cycle != 0);
        expect(bench, "left_damaged", frame.monitor_index >= 0,
               "frame %d (%s) did not leave with the damaged word and an inverted FCS", frame.id,
               cut ? "cut" : "whole");
        allow.uncorrectable[9] += uint32_t(1 + target.passes);
        note("frame %d on port %d, %s, action %d: buffer beat %d damaged, read by the monitor reader, %d scrub passes "
             "over it meanwhile", frame.id, target.port, cut ? "cut to 200 bytes" : "whole", target.action,
             target.trap.address, target.passes);
    }
    Counters delta = check_injection(bench, start, allow, 9);
    note("uncorrectable words: shared buffer %u, monitor egress %u; monitor frames with an inverted FCS %u",
         delta.uncorrectable[9], delta.uncorrectable[11], delta.egress[0][2]);
}

// an egress FIFO word of a mirrored frame on the monitor and of a quarantined
// frame on the capture port, whose monitor copy must leave untouched
void ecc_egress(Bench& bench) {
    current_case = "ecc_egress";
    Design& d = design(bench);
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.stall = 0.0;
    struct Target {
        int port, stream;
        const Flow* flow;
        std::shared_ptr<Sent> frame;
        WordTrap trap;
    };
    std::array<Target, 2> targets;
    targets[0].port = 1, targets[0].stream = 0, targets[0].flow = &catalogue.mirror[2];
    targets[1].port = 7, targets[1].stream = 1, targets[1].flow = &catalogue.quarantine[1];
    for (int n = 0; n < taps; n++) {
        offer(bench, n, 15, traffic);
        for (Target& target : targets) {
            if (target.port != n)
                continue;
            target.frame =
                bench.send(n, build_frame(*target.flow, 200, next_serial(), bench.random), 12, -1, "egress word damaged");
            offer(bench, n, 15, traffic);

            // the first 16-byte FIFO word past the headers; its low 8 bytes are damaged
            size_t at = size_t(target.flow->header_length() + 15) / 16 * 16;
            WordTrap& trap = target.trap;
            trap.attach(bench, d, "TOP.tap_top.egress[" + std::to_string(target.stream) + "].port.fabric.fifo");
            trap.bits = {3, 17};
            const Bytes bytes = target.frame->bytes;
            trap.match = [bytes, at](const Signal& code) {
                return code.bits(0, 64) == little_endian(bytes, at) && code.bits(72, 64) == little_endian(bytes, at + 8);
            };
            auto frame = target.frame;
            int stream = target.stream;
            trap.on_flip = [frame, stream, at] {
                if (!negated("damage"))
                    frame->damage[stream] = Damage{true, at, at + 8};
            };
        }
    }
    for (const Target& target : targets)
        if (!target.trap.ready())
            fail(bench, "no write port or fault site for %s", target.trap.ram.c_str());
    bench.watcher = [&] {
        for (Target& target : targets)
            target.trap.poll(bench);
    };
    settle(bench);
    bench.watcher = nullptr;

    Allow allow;
    allow.inverted = {1, 1};
    allow.uncorrectable[11] = allow.uncorrectable[12] = 1;
    for (const Target& target : targets) {
        const Sent& frame = *target.frame;
        expect(bench, "injected", target.trap.flipped_ps != 0, "frame %d never reached the %s egress FIFO", frame.id,
               target.stream ? "capture" : "monitor");
        bool left = target.stream ? frame.capture_index >= 0 : frame.monitor_index >= 0;
        expect(bench, "left_damaged", left, "frame %d did not leave the %s port with an inverted FCS", frame.id,
               target.stream ? "capture" : "monitor");
        note("frame %d on port %d: egress %d FIFO word %d damaged, left on monitor %d and capture %d", frame.id,
             target.port, target.stream, target.trap.address, frame.monitor_index >= 0, frame.capture_index >= 0);
    }
    expect(bench, "monitor_copy_whole", targets[1].frame->monitor_index >= 0,
           "the monitor copy of quarantined frame %d did not leave unchanged", targets[1].frame->id);
    Counters delta = check_injection(bench, start, allow, 11);
    note("uncorrectable words: monitor egress %u, capture egress %u; inverted FCS %u and %u",
         delta.uncorrectable[11], delta.uncorrectable[12], delta.egress[0][2], delta.egress[1][2]);
}

// Codewords held in plain registers, flipped while each holds a live value. In
// a tap port: the stamp codeword taken at the SFD, the stamp waiting for H0 and
// the FIFO write word as it carries H0. In the shared buffer: the ticket ahead of
// its decoder, the stamp after it, the descriptor template in the cycle it is
// written and just after it has landed, the first cell and error bit, the
// assembled and the corrected descriptor, a new link word, a beat on its way to
// the data RAM and an output queue entry. In the merge: a head stamp codeword of
// a waiting head. A single flip must leave the outputs unchanged and be counted
// as corrected in the unit of the decoder that meets it. A double flip is an uncorrectable header, ticket or buffer word and is
// handled as such.
enum class CodeKind {
    stamp, stamp_early, store_code, template_pending, templates, late_pending, descriptor_raw, link_pending,
    ticket_raw, stamp_pending, beat_data, descriptor_data, release_entry, head_code, kinds
};

const char* const code_names[] = {"stamp", "stamp_early", "store_code", "template_pending", "templates",
                                  "late_pending", "descriptor_raw", "link_pending", "ticket_raw", "stamp_pending",
                                  "beat_data", "descriptor_data", "release_entry", "head_code"};

bool tap_kind(CodeKind kind) {
    return kind == CodeKind::stamp || kind == CodeKind::stamp_early || kind == CodeKind::store_code;
}

const FaultSite* code_site(CodeKind kind, int port) {
    std::string suffix = std::string(".") + code_names[int(kind)];
    std::string unit = tap_kind(kind)               ? ".tap[" + std::to_string(port) + "]."
                       : kind == CodeKind::head_code ? ".merge."
                                                     : ".buffer.";
    for (const FaultSite& site : fault_sites().codes)
        if (site.name.find(unit) != std::string::npos && site.name.size() > suffix.size() &&
            site.name.compare(site.name.size() - suffix.size(), suffix.size(), suffix) == 0)
            return &site;
    return nullptr;
}

struct CodeFlip {
    CodeKind kind = CodeKind::stamp;
    const FaultSite* site = nullptr;
    std::vector<int> bits;
    int address = 0;
    std::shared_ptr<Sent> frame;  // tap port flips
    int port = -1;
    int written = -1;  // templates: port whose entry landed at this edge
    bool seen = false;  // store_code: H0 is in the encoder stage
    bool capture = false;  // release_entry: the entry goes to both output queues
    uint64_t flipped_ps = 0;
    std::string problem;

    std::string describe() const {
        std::string text = code_names[int(kind)];
        if (port >= 0)
            text += " port " + std::to_string(port);
        if (kind == CodeKind::beat_data)
            text += " word " + std::to_string(address);
        if (kind == CodeKind::head_code)
            text += std::string(address % 2 ? " high" : " low") + " codeword";
        text += " bit";
        for (int bit : bits)
            text += " " + std::to_string(bit);
        return text;
    }

    // the unit that counts the flip: the merge for a descriptor on its way to the
    // merge queue, the port for a tap site, else the shared buffer
    int unit() const {
        if (kind == CodeKind::descriptor_data)
            return 10;
        return tap_kind(kind) ? port : site->unit;
    }
};

// The corrected counts that one single flip may add. A header word is counted at
// its read and may be counted once more by the FIFO scrub before its frame is
// released. A word in a buffer RAM is counted at each reader's read and once by
// the scrub, which writes it back: a link word is read by up to two readers, a
// data word by the readers of its frame, a merge queue word at its fill read and
// again at a reload read of its head, and an output queue entry once in each
// queue that it enters. The ticket is counted once at its decoder in the copy
// engine, and a template word, and the stamp that is added to it, at its frame's
// descriptor read and once by the template scrub. A head stamp of the merge is
// counted once, as its frame leaves the merge.
std::pair<uint32_t, uint32_t> corrected_range(const CodeFlip& flip) {
    switch (flip.kind) {
    case CodeKind::stamp:
    case CodeKind::stamp_early:
    case CodeKind::store_code:
    case CodeKind::template_pending:
    case CodeKind::templates:
    case CodeKind::stamp_pending:
        return {1, 2};
    case CodeKind::link_pending:
    case CodeKind::beat_data:
    case CodeKind::descriptor_data:
        return {1, 3};
    case CodeKind::release_entry:
        return flip.capture ? std::pair<uint32_t, uint32_t>{2, 4} : std::pair<uint32_t, uint32_t>{1, 2};
    default:
        return {1, 1};
    }
}

void codeword_faults(Bench& bench, bool twin) {
    current_case = twin ? "faults_codewords_double" : "faults_codewords";
    Design& d = design(bench);
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    note("%zu codeword sites registered", fault_sites().codes.size());

    const std::string buffer = "TOP.tap_top.buffer.", engine = buffer + "copy_engine.";
    Design probes;
    Signal size = probes.get(bench, engine + "size_q"), done = probes.get(bench, engine + "done_q");
    Signal finish = probes.get(bench, engine + "finish_q"), link = probes.get(bench, engine + "link_q");
    Signal stage1 = probes.get(bench, engine + "stage1_q"), stage2 = probes.get(bench, engine + "stage2_q");
    Signal write = probes.get(bench, engine + "write_q"), descriptor = probes.get(bench, engine + "descriptor_q");
    Signal release = probes.get(bench, buffer + "release_q");
    Signal merge_valid = probes.get(bench, "TOP.tap_top.merge.valid_q");
    Signal merge_port = probes.get(bench, "TOP.tap_top.merge.port_q");
    std::array<Signal, taps> capture, store_head, write_enable, write_code;
    for (int n = 0; n < taps; n++) {
        const std::string receive = "TOP.tap_top.tap[" + std::to_string(n) + "].port.receive.";
        capture[size_t(n)] = probes.get(bench, receive + "capture_q");
        store_head[size_t(n)] = probes.get(bench, receive + "store_head");
        write_enable[size_t(n)] = probes.get(bench, receive + "write_enable");
        write_code[size_t(n)] = probes.get(bench, receive + "write_code");
    }
    for (const std::string& missing : probes.missing)
        fail(bench, "no probe %s", missing.c_str());

    // The flip list: every site, two ports a round for each tap site. A data word
    // with a double error is ecc_buffer's case, so beat_data takes single flips only.
    std::vector<CodeFlip> flips;
    int rounds = twin ? 1 : 6;
    for (int r = 0; r < rounds; r++)
        for (int k = 0; k < int(CodeKind::kinds); k++) {
            CodeKind kind = CodeKind(k);
            if (twin && kind == CodeKind::beat_data)
                continue;
            std::vector<int> ports = {-1};
            int offset = kind == CodeKind::stamp ? 0 : kind == CodeKind::stamp_early ? 2 : 4;
            if (tap_kind(kind))
                ports = twin ? std::vector<int>{2 + offset / 2, 5 - offset / 2}
                             : std::vector<int>{(2 * r + offset) % 8, (2 * r + offset + 1) % 8};
            for (int port : ports) {
                CodeFlip flip;
                flip.kind = kind;
                flip.site = code_site(kind, std::max(port, 0));
                flip.port = port;
                if (!flip.site) {
                    expect(bench, "site", false, "no codeword fault site %s of port %d", code_names[k], port);
                    continue;
                }
                int width = flip.site->width;
                flip.address = int(bench.random() % uint64_t(flip.site->depth));
                int first = int(bench.random() % uint64_t(width));
                flip.bits.push_back(first);
                if (twin)
                    flip.bits.push_back((first + 1 + int(bench.random() % uint64_t(width - 1))) % width);
                flips.push_back(flip);
            }
        }

    // each flip takes about 90 us with its counter reads, a data word 150 us for a
    // whole scrub pass, and a double flip in the buffer up to 300 us with its flush;
    // the traffic must outlast them all
    uint64_t duration = 100 * us;
    for (const CodeFlip& flip : flips)
        duration += twin ? 350 * us : flip.kind == CodeKind::beat_data ? 180 * us : 120 * us;
    Traffic traffic = mixed_traffic();
    std::array<std::vector<std::shared_ptr<Sent>>, taps> offered;
    for (int n = 0; n < taps; n++)
        offered[size_t(n)] = offer(bench, n, int(duration / (8 * us)) + 10, traffic);
    bench.run_for(5 * us);

    CodeFlip* armed = nullptr;
    auto apply = [&](CodeFlip& flip) {
        for (int bit : flip.bits)
            flip_code(*flip.site, flip.address, bit);
        bench.flips++;
        flip.flipped_ps = bench.now();
        if (twin && flip.kind == CodeKind::ticket_raw) {
            // the copy engine drops the frame of the ticket, which ended within the window
            bench.loss_window(1u << flip.port, flip.flipped_ps - 200 * us, flip.flipped_ps);
        }
        if (twin && tap_kind(flip.kind)) {
            // H0 is uncorrectable, so the frame takes no lookup and never leaves
            Sent& frame = *flip.frame;
            frame.losable = true;
            bench.expected.lookups--;
            bench.expected.misses -= frame.verdict.miss;
            const Outputs& out = frame.alternatives.front();
            bench.expected.monitor -= out.monitor;
            bench.expected.capture -= out.capture;
        }
    };

    Trace trace;
    clocked(bench, d, trace, [&] {
        if (!armed || armed->flipped_ps || !armed->problem.empty())
            return;
        CodeFlip& flip = *armed;
        bool now = false;
        switch (flip.kind) {
        case CodeKind::stamp:
            // the stamp is held from two cycles after the SFD until H0 is written
            if (!flip.frame->sfd_ps || bench.now() < flip.frame->sfd_ps + 150 * ns)
                return;
            if (flip.frame->end_ps) {
                flip.problem = "the frame ended before the flip";
                return;
            }
            now = true;
            break;
        case CodeKind::stamp_early:
        case CodeKind::store_code:
            return;
        case CodeKind::template_pending:
            now = size.bit(0) && !size.bit(16);
            flip.port = int(size.bits(1, 3));
            break;
        case CodeKind::templates:
            if (flip.written >= 0) {
                now = true;
                flip.address = flip.port = flip.written;
            } else if (size.bit(0) && !size.bit(16)) {
                flip.written = int(size.bits(1, 3));
            }
            break;
        case CodeKind::late_pending:
            now = done.bit(0);
            flip.port = int(done.bits(1, 3));
            break;
        case CodeKind::descriptor_raw:
            now = finish.bit(0);
            flip.port = int(finish.bits(1, 3));
            break;
        case CodeKind::link_pending:
            now = link.bit(0);
            break;
        case CodeKind::ticket_raw:
            now = stage1.bit(0);
            flip.port = int(stage1.bits(1, 3));
            break;
        case CodeKind::stamp_pending:
            now = stage2.bit(0) && !stage2.bit(4);
            flip.port = int(stage2.bits(1, 3));
            break;
        case CodeKind::beat_data:
            now = write.bit(0);
            break;
        case CodeKind::descriptor_data:
            now = descriptor.bit(0);
            flip.port = int(descriptor.bits(1, 3));
            break;
        case CodeKind::head_code: {
            // a waiting head other than the chosen one, so that its next choice takes the flip
            int head = int(flip.address / 2);
            now = merge_valid.bit(size_t(head)) && !merge_port.bit(size_t(head));
            flip.port = head;
            break;
        }
        default:
            now = release.bit(0);
            flip.capture = release.bit(1);
            break;
        }
        if (now)
            apply(flip);
    });

    // The tap sites in rx_clk: the stamp codeword is flipped in the cycle after the
    // SFD, before it is copied into the stamp, and the FIFO write word in the cycle
    // after the H0 stage, when it carries H0 with the stamp to the FIFO.
    auto core_watcher = bench.watcher;
    bench.watcher = [&, core_watcher] {
        core_watcher();
        if (!armed || armed->flipped_ps || !armed->problem.empty())
            return;
        CodeFlip& flip = *armed;
        size_t n = size_t(std::max(flip.port, 0));
        if (flip.kind == CodeKind::stamp_early) {
            if (flip.frame->sfd_ps && capture[n].bit(0))
                apply(flip);
        } else if (flip.kind == CodeKind::store_code && flip.frame->end_ps) {
            if (store_head[n].bit(0)) {
                flip.seen = true;
            } else if (flip.seen) {
                uint64_t length = write_code[n].bits(32, 11);
                if (!write_enable[n].bit(0))
                    flip.problem = "no FIFO write after the H0 stage";
                else if (length != flip.frame->bytes.size())
                    flip.problem = "H0 of another frame, length " + std::to_string(length);
                else
                    apply(flip);
            }
        }
    };

    Allow allow;
    std::array<uint32_t, 15> low{}, high{};
    std::array<int, int(CodeKind::kinds)> applied{};
    std::array<std::pair<uint32_t, uint32_t>, int(CodeKind::kinds)> counted;
    counted.fill({UINT32_MAX, 0});
    for (CodeFlip& flip : flips) {
        int unit = tap_kind(flip.kind) ? flip.port : flip.unit();
        uint16_t counts = uint16_t(reg::ecc_corrected + 2 * unit);
        auto before = bench.read(counts, 2);
        Flushed flushed_before = flush_counts(bench);
        bool flushes = twin && !tap_kind(flip.kind) && flip.kind != CodeKind::ticket_raw;
        int window = flushes ? bench.loss_window(0xFF, bench.now() - 100 * us, UINT64_MAX) : -1;
        // the next good frame of the port that has not started, chosen after the reads
        if (tap_kind(flip.kind)) {
            for (const auto& frame : offered[size_t(flip.port)])
                if (!frame->start_ps && !frame->sfd_ps && frame->reason == Reason::good && !frame->losable) {
                    flip.frame = frame;
                    break;
                }
            if (!flip.frame) {
                expect(bench, "traffic", false, "no frame left on port %d for %s", flip.port, flip.describe().c_str());
                continue;
            }
        }
        uint64_t flush_seen = 0;
        armed = &flip;
        bench.wait_for([&] { return flip.flipped_ps != 0 || !flip.problem.empty(); }, 100 * us);
        if (window >= 0) {
            // a flushed buffer loses every frame it holds; the link word reaches
            // its decoder only when a reader follows it
            bench.wait_for([&] { return d.flush.bit(0); }, 100 * us);
            flush_seen = d.flush.bit(0) ? bench.now() : 0;
            bench.run_for(5 * us);
            bench.close_window(window, bench.now());
        }
        armed = nullptr;
        bench.run_for(flip.kind == CodeKind::beat_data ? 100 * us : 40 * us);
        auto after = bench.read(counts, 2);
        uint32_t corrected = after[0] - before[0], uncorrectable = after[1] - before[1];
        expect(bench, "flipped", flip.flipped_ps != 0, "%s was never flipped on a live value%s%s",
               flip.describe().c_str(), flip.problem.empty() ? "" : ": ", flip.problem.c_str());
        if (!flip.flipped_ps)
            continue;
        applied[size_t(flip.kind)]++;
        auto& range = counted[size_t(flip.kind)];
        range = {std::min(range.first, twin ? uncorrectable : corrected), std::max(range.second, twin ? uncorrectable : corrected)};
        if (!twin) {
            auto [lo, hi] = corrected_range(flip);
            low[size_t(unit)] += lo;
            high[size_t(unit)] += hi;
            expect(bench, "corrected", corrected >= lo && corrected <= hi,
                   "%s: %u corrected words counted in unit %d, %u to %u expected", flip.describe().c_str(), corrected,
                   unit, lo, hi);
            expect(bench, "no_uncorrectable", uncorrectable == 0, "%s: %u uncorrectable words counted in unit %d",
                   flip.describe().c_str(), uncorrectable, unit);
            continue;
        }
        expect(bench, "none_corrected", corrected == 0, "%s: %u corrected words counted in unit %d",
               flip.describe().c_str(), corrected, unit);
        if (tap_kind(flip.kind)) {
            allow.header_drops[size_t(flip.port)]++;
            allow.uncorrectable[size_t(flip.port)]++;
            expect(bench, "header_uncorrectable", uncorrectable == 1,
                   "%s: %u uncorrectable words counted in unit %d, 1 expected", flip.describe().c_str(), uncorrectable,
                   unit);
            continue;
        }
        Flushed flushed_after = flush_counts(bench);
        if (flip.kind == CodeKind::ticket_raw) {
            allow.losses = true;
            allow.uncorrectable[size_t(unit)] += uncorrectable;
            expect(bench, "ticket_uncorrectable", uncorrectable == 1,
                   "%s: %u uncorrectable words counted in unit %d, 1 expected", flip.describe().c_str(), uncorrectable,
                   unit);
            expect(bench, "no_flush", flushed_after.flushes == flushed_before.flushes, "%s: %u buffer flushes counted",
                   flip.describe().c_str(), flushed_after.flushes - flushed_before.flushes);
            note("%s flipped %.3f us, %u uncorrectable words, no flush", flip.describe().c_str(), flip.flipped_ps * 1e-6,
                 uncorrectable);
            continue;
        }
        // A damaged link word is counted at each reader's read and once by the scrub,
        // an output queue entry at the read in each queue and by the scrub, and a
        // merge queue word at its read and by the scrub, an entry of both queues in
        // each. A template word, and the stamp that is added to it, is counted at its
        // descriptor read and once by the template scrub.
        bool template_word = flip.kind == CodeKind::template_pending || flip.kind == CodeKind::templates ||
                             flip.kind == CodeKind::stamp_pending;
        // A head stamp raises the merge's queue error at its next decision, and the
        // flush reaches the merge before the one after.
        uint32_t most = flip.kind == CodeKind::release_entry && flip.capture                       ? 4
                        : flip.kind == CodeKind::link_pending || flip.kind == CodeKind::release_entry ? 3
                        : flip.kind == CodeKind::descriptor_data || template_word                  ? 2
                                                                                                   : 1;
        uint32_t flags = bench.read(reg::flags);
        expect(bench, "buffer_uncorrectable", uncorrectable >= 1 && uncorrectable <= most,
               "%s: %u uncorrectable words counted in unit %d, 1 to %u expected", flip.describe().c_str(),
               uncorrectable, unit, most);
        expect(bench, "flush_count", flushed_after.flushes - flushed_before.flushes == 1 && flush_seen != 0,
               "%s: %u buffer flushes counted", flip.describe().c_str(), flushed_after.flushes - flushed_before.flushes);
        expect(bench, "flush_flag", (flags & 1) != 0, "%s: FLAGS %X, bit 0 (buffer flushed) clear",
               flip.describe().c_str(), flags);
        bench.write(reg::flags, {0xF});
        allow.uncorrectable[size_t(unit)] += uncorrectable;
        allow.losses = true;
        note("%s flipped %.3f us, flush %.3f us later, %u uncorrectable words", flip.describe().c_str(),
             flip.flipped_ps * 1e-6, flush_seen ? (flush_seen - flip.flipped_ps) * 1e-6 : -1.0, uncorrectable);
    }
    bench.watcher = nullptr;
    std::string summary, words;
    for (int k = 0; k < int(CodeKind::kinds); k++) {
        summary += std::string(k ? ", " : "") + code_names[k] + " " + std::to_string(applied[size_t(k)]);
        if (applied[size_t(k)])
            words += std::string(words.empty() ? "" : ", ") + code_names[k] + " " +
                     std::to_string(counted[size_t(k)].first) + "-" + std::to_string(counted[size_t(k)].second);
    }
    note("flips applied: %s", summary.c_str());
    note("%s words counted per flip in its unit: %s", twin ? "uncorrectable" : "corrected", words.c_str());

    settle(bench);
    for (const CodeFlip& flip : flips)
        if (twin && tap_kind(flip.kind) && flip.frame)
            expect(bench, "dropped", flip.frame->monitor_index < 0 && flip.frame->capture_index < 0,
                   "frame %d with an uncorrectable header left on monitor %d and capture %d", flip.frame->id,
                   flip.frame->monitor_index >= 0, flip.frame->capture_index >= 0);
    if (negated("counters"))
        allow.uncorrectable[9] ^= 1;
    Counters delta = check_counters(bench, start, allow);
    for (int u = 0; u < 15; u++) {
        uint32_t got = delta.corrected[size_t(u)];
        if (twin)
            expect(bench, "unit_corrected", got == 0, "unit %d counted %u corrected words", u, got);
        else
            expect(bench, "unit_corrected", got >= low[size_t(u)] && got <= high[size_t(u)],
                   "unit %d counted %u corrected words, %u to %u expected", u, got, low[size_t(u)], high[size_t(u)]);
    }
    std::string units;
    for (int u = 0; u < 15; u++)
        if (delta.corrected[size_t(u)] || delta.uncorrectable[size_t(u)])
            units += " " + std::to_string(u) + ":" + std::to_string(delta.corrected[size_t(u)]) + "/" +
                     std::to_string(delta.uncorrectable[size_t(u)]);
    note("corrected/uncorrectable by unit:%s; monitor %d, capture %d frames", units.c_str(),
         bench.monitor.matched - start.monitor, bench.capture.matched - start.capture);
    bench.write(reg::flags, {0xF});
}

// Eight longest frames whose SFDs fall within one rx_clk period commit in the
// same cycles and compete for the lookup and the copy engine, at the default
// release delay. The stage times of every frame go to admission_allowance,
// which runs next.
enum AdmissionStage { stage_fcs, stage_header, stage_lookup, stage_admission, stage_copy, stage_descriptor, stages };

const char* const stage_names[stages] = {"FCS check to commit", "commit to header valid", "lookup", "admission", "copy",
                                         "descriptor write"};

struct StageTimes {
    int port = -1, round = -1;
    std::array<double, stages> ns{};
    double fcs_cycles = 0;  // in the port's own rx_clk cycles
    double after_reception = 0, from_sfd = 0;
};

struct AdmissionFigures {
    bool measured = false;
    std::vector<StageTimes> frames;
};
AdmissionFigures admission_figures;

void admission_worst(Bench& bench) {
    current_case = "admission_worst";
    Design& d = design(bench);
    CaseScope scope{bench, d};
    Checkpoint start = checkpoint(bench);
    uint32_t delay = bench.config.release_delay;
    expect(bench, "default_delay", delay == release::default_delay, "RELEASE_DELAY %u, the default is %u", delay,
           release::default_delay);

    const int rounds = 16;
    const uint64_t period = 110 * us;
    uint64_t first_open = bench.now() + 2 * us;
    std::array<int, taps> started{};
    std::vector<std::array<std::shared_ptr<Sent>, taps>> frames(rounds);
    for (int n = 0; n < taps; n++) {
        for (int r = 0; r < rounds; r++) {
            bool quarantine = (n + r) % 4 == 0;
            const Flow& flow = quarantine ? catalogue.quarantine[size_t(n % 3)] : catalogue.mirror[size_t(n % 3)];
            frames[size_t(r)][size_t(n)] =
                bench.send(n, build_frame(flow, max_frame, next_serial(), bench.random), 12, -1, "round " + std::to_string(r));
        }
        int* count = &started[size_t(n)];
        bench.tap[size_t(n)]->gate = [&bench, count, first_open, period] {
            if (bench.now() < first_open + uint64_t(*count) * period)
                return false;
            (*count)++;
            return true;
        };
    }

    // stage boundaries of every port: the commit count steps in rx_clk, then the
    // header, the ticket, the copy command and the last beat taken, at core_clk edges
    size_t missing = d.missing.size();
    std::array<Signal, taps> commit_count;
    for (int n = 0; n < taps; n++)
        commit_count[size_t(n)] = d.get(bench, "TOP.tap_top.tap[" + std::to_string(n) + "].port.commit_gray");
    Signal header_valid = d.get(bench, "TOP.tap_top.header_valid");
    Signal ticket_valid = d.get(bench, "TOP.tap_top.ticket_valid");
    Signal command = d.get(bench, "TOP.tap_top.copy_command");
    Signal beat_valid = d.get(bench, "TOP.tap_top.beat_valid_seen");
    Signal beat_ready = d.get(bench, "TOP.tap_top.beat_ready");
    Signal beat_last = d.get(bench, "TOP.tap_top.beat_last");
    for (size_t i = missing; i < d.missing.size(); i++)
        fail(bench, "no probe %s", d.missing[i].c_str());

    enum { commit_event, header_event, ticket_event, command_event, last_beat_event, events };
    std::array<std::array<std::vector<uint64_t>, events>, taps> seen;
    std::array<uint64_t, taps> last_count{};
    for (int n = 0; n < taps; n++)
        last_count[size_t(n)] = commit_count[size_t(n)].bits(0, 15);
    uint32_t headers_before = uint32_t(header_valid.bits(0, 8)), tickets_before = uint32_t(ticket_valid.bits(0, 8));

    Trace trace;
    std::vector<uint64_t> written;
    clocked(bench, d, trace, [&] {
        while (written.size() < trace.descriptors.size())
            written.push_back(bench.now());
        uint32_t headers = uint32_t(header_valid.bits(0, 8)), tickets = uint32_t(ticket_valid.bits(0, 8));
        uint32_t commands = uint32_t(command.bits(0, 8));
        uint32_t last_beats = uint32_t(beat_valid.bits(0, 8) & beat_ready.bits(0, 8) & beat_last.bits(0, 8));
        for (int n = 0; n < taps; n++) {
            auto& port = seen[size_t(n)];
            if ((headers >> n & 1) && !(headers_before >> n & 1))
                port[header_event].push_back(bench.now());
            if ((tickets >> n & 1) && !(tickets_before >> n & 1))
                port[ticket_event].push_back(bench.now());
            if (commands >> n & 1)
                port[command_event].push_back(bench.now());
            if (last_beats >> n & 1)
                port[last_beat_event].push_back(bench.now());
        }
        headers_before = headers, tickets_before = tickets;
    });
    auto on_core = bench.watcher;
    bench.watcher = [&] {
        on_core();
        for (int n = 0; n < taps; n++) {
            uint64_t count = commit_count[size_t(n)].bits(0, 15);
            if (count != last_count[size_t(n)])
                seen[size_t(n)][commit_event].push_back(bench.now());
            last_count[size_t(n)] = count;
        }
    };
    settle(bench);
    bench.watcher = nullptr;

    uint64_t spread = 0;
    for (const auto& round : frames) {
        uint64_t low = UINT64_MAX, high = 0;
        for (const auto& frame : round) {
            low = std::min(low, frame->sfd_ps);
            high = std::max(high, frame->sfd_ps);
        }
        spread = std::max(spread, high - low);
    }

    // each port's events and descriptors in its frame order
    AdmissionFigures figures;
    std::array<size_t, taps> described{};
    for (size_t i = 0; i < trace.descriptors.size() && i < written.size(); i++) {
        int port = trace.descriptors[i].port;
        size_t round = described[size_t(port)]++;
        const auto& times = seen[size_t(port)];
        bool complete = round < frames.size();
        for (const auto& list : times)
            complete = complete && round < list.size();
        if (!complete)
            continue;
        const Sent& frame = *frames[round][size_t(port)];
        double byte_ps = double(frame.end_ps - frame.sfd_ps) / double(frame.bytes.size() + 1);
        double last_byte = double(frame.end_ps) - byte_ps;
        std::array<double, events + 1> at;
        for (int k = 0; k < events; k++)
            at[size_t(k)] = double(times[size_t(k)][round]);
        at[events] = double(written[i]);
        StageTimes stage;
        stage.port = port, stage.round = int(round);
        stage.ns[stage_fcs] = (at[commit_event] - last_byte) * 1e-3;
        for (int k = 1; k < stages; k++)
            stage.ns[size_t(k)] = (at[size_t(k)] - at[size_t(k - 1)]) * 1e-3;
        stage.fcs_cycles = (at[commit_event] - last_byte) / byte_ps;
        stage.after_reception = (at[events] - last_byte) * 1e-3;
        stage.from_sfd = (at[events] - double(frame.sfd_ps)) * 1e-3;
        figures.frames.push_back(stage);
    }
    figures.measured = figures.frames.size() == size_t(rounds * taps);
    admission_figures = figures;

    const double core_cycle = 1000.0 / 85.0;
    const int32_t lag_bar = int32_t(std::ceil(45 * core_cycle / 8.0));
    int32_t lag_max = INT32_MIN;
    int late = 0;
    for (const auto& release : trace.releases) {
        late += release.late;
        lag_max = std::max(lag_max, int32_t(trace.time_at(release.cycle) - release.stamp) - int32_t(delay));
    }

    Counters delta = check_counters(bench, start, Allow());
    int kept = rounds * taps;
    expect(bench, "together", spread <= OutputChecker::tie_ps, "the SFDs of one round spread over %.1f ns",
           spread * 1e-3);
    expect(bench, "admitted", int(trace.descriptors.size()) == kept && delta.buffer[8] == uint32_t(kept),
           "%zu descriptors and %u admissions for %d frames", trace.descriptors.size(), delta.buffer[8], kept);
    expect(bench, "no_late", late == 0 && delta.merge[1] == 0, "%d late releases seen, merge counted %u", late,
           delta.merge[1]);
    expect(bench, "release_lag", int(trace.releases.size()) == kept && lag_max <= lag_bar,
           "%zu releases, at most %d counts past due (bar %d)", trace.releases.size(), lag_max, lag_bar);
    note("%d rounds of eight 1,536-byte frames, SFDs within %.1f ns; %d late; releases at most %d counts past due; "
         "monitor %d, capture %d frames", rounds, spread * 1e-3, late, lag_max, bench.monitor.matched - start.monitor,
         bench.capture.matched - start.capture);
}

// The stage times of admission_worst against the allowances of the release
// delay derivation: every stage of every frame within its own allowance, the
// stages from the last FCS byte to the descriptor write within their sum, and
// the descriptor at a choice of the merge, past its boundary stages, before the
// frame falls due.
void admission_allowance(Bench& bench) {
    current_case = "admission_allowance";
    const AdmissionFigures& figures = admission_figures;
    expect(bench, "measured", figures.measured, "admission_worst did not run or did not time every frame (%zu of 128)",
           figures.frames.size());
    if (figures.frames.empty())
        return;

    // a bar in ns, and a little slack for the sums of clock periods
    const double slack = 0.01;
    const std::array<double, stages> bars = {release::fcs_commit.ns(),
                                             release::commit_crossing.ns() + release::header_read.ns(),
                                             release::lookup.ns(),
                                             release::admission.ns(),
                                             release::copy.ns(),
                                             release::descriptor_write_cycles * release::core_ns};
    const char* const checks[stages] = {"fcs_commit", "header", "lookup", "admission", "copy", "descriptor_write"};

    std::array<const StageTimes*, stages> worst{};
    const StageTimes* latest = &figures.frames.front();
    const StageTimes* oldest = latest;
    int missed_slot = 0;
    for (const StageTimes& frame : figures.frames) {
        if (!worst[stage_fcs] || frame.fcs_cycles > worst[stage_fcs]->fcs_cycles)
            worst[stage_fcs] = &frame;
        for (int k = 1; k < stages; k++)
            if (!worst[size_t(k)] || frame.ns[size_t(k)] > worst[size_t(k)]->ns[size_t(k)])
                worst[size_t(k)] = &frame;
        if (frame.after_reception > latest->after_reception)
            latest = &frame;
        if (frame.from_sfd > oldest->from_sfd)
            oldest = &frame;
        missed_slot += frame.ns[stage_copy] > (release::copy_first_beat + release::copy_beats + 0.5) * release::core_ns;
    }

    const StageTimes& fcs = *worst[stage_fcs];
    expect(bench, checks[stage_fcs], fcs.fcs_cycles <= release::fcs_commit.rx + slack,
           "port %d, round %d: %s took %.2f rx_clk cycles (%.1f ns), allowance %.0f cycles", fcs.port, fcs.round,
           stage_names[stage_fcs], fcs.fcs_cycles, fcs.ns[stage_fcs], release::fcs_commit.rx);
    for (int k = 1; k < stages; k++) {
        const StageTimes& frame = *worst[size_t(k)];
        expect(bench, checks[k], frame.ns[size_t(k)] <= bars[size_t(k)] + slack,
               "port %d, round %d: %s took %.1f ns (%.2f core_clk cycles), allowance %.1f ns", frame.port, frame.round,
               stage_names[k], frame.ns[size_t(k)], frame.ns[size_t(k)] / release::core_ns, bars[size_t(k)]);
    }
    expect(bench, "after_reception", latest->after_reception <= release::after_reception_ns() + slack,
           "port %d, round %d: descriptor written %.1f ns after the last FCS byte, the allowances from the FCS check "
           "to the descriptor write add up to %.1f ns",
           latest->port, latest->round, latest->after_reception, release::after_reception_ns());

    // the boundary stages into the merge and its choice, then the due time less the timebase uncertainty
    const double to_choice = (release::descriptor.core - release::descriptor_write_cycles) * release::core_ns;
    const double due = bench.config.release_delay * release::count_ns - release::timebase.ns();
    expect(bench, "descriptor_due", oldest->from_sfd + to_choice <= due,
           "port %d, round %d: descriptor written %.1f ns after the SFD, %.1f ns at a choice of the merge, against "
           "RELEASE_DELAY less the timebase uncertainty, %.1f ns",
           oldest->port, oldest->round, oldest->from_sfd, oldest->from_sfd + to_choice, due);

    for (int k = 0; k < stages; k++) {
        const StageTimes& frame = *worst[size_t(k)];
        note("%-24s at most %7.1f ns (port %d, round %2d), allowance %7.1f ns", stage_names[k], frame.ns[size_t(k)],
             frame.port, frame.round, bars[size_t(k)]);
    }
    note("descriptor at most %.1f ns after the last FCS byte (allowances %.1f ns), %.1f ns after the SFD and %.1f ns "
         "at a choice of the merge (RELEASE_DELAY %u, %.1f ns with the timebase uncertainty); %d frames lost a beat slot",
         latest->after_reception, release::after_reception_ns(), oldest->from_sfd, oldest->from_sfd + to_choice,
         bench.config.release_delay, due, missed_slot);
}

// One flip in a flop of a reset synchronizer, or in bit 10 of a power-up
// counter, must assert the reset of one copy only, and the other two copies
// repair it without any change at the outputs.
struct ResetCopy {
    std::string name;
    Signal rst, rst_por;
    std::array<std::array<Signal, 3>, 3> flops;  // copy, register: por_chain, request_sync, domain_reset
};

std::vector<ResetCopy> reset_instances(Bench& bench, Design& d) {
    std::vector<std::string> names;
    for (int n = 0; n < taps; n++)
        names.push_back("TOP.tap_top.tap[" + std::to_string(n) + "].rx_reset");
    for (int s = 0; s < 2; s++)
        names.push_back("TOP.tap_top.egress[" + std::to_string(s) + "].erx_reset");
    for (const char* name : {"tx_reset", "sram_reset", "core_reset"})
        names.push_back(std::string("TOP.tap_top.") + name);
    std::vector<ResetCopy> out;
    for (const std::string& name : names) {
        ResetCopy instance;
        instance.name = name;
        instance.rst = d.get(bench, name + ".rst");
        instance.rst_por = d.get(bench, name + ".rst_por");
        for (int c = 0; c < 3; c++) {
            std::string copy = name + ".copy[" + std::to_string(c) + "].";
            instance.flops[size_t(c)] = {d.get(bench, copy + "por_chain"), d.get(bench, copy + "request_sync"),
                                         d.get(bench, copy + "domain_reset")};
        }
        out.push_back(instance);
    }
    return out;
}

void reset_upsets(Bench& bench, const char* name, const std::string& domain) {
    current_case = name;
    Design& d = design(bench);
    CaseScope scope{bench, d};
    size_t missing = d.missing.size();
    std::vector<ResetCopy> instances = reset_instances(bench, d);
    std::array<Signal, 3> power_counts;
    for (int c = 0; c < 3; c++)
        power_counts[size_t(c)] = d.get(bench, "TOP.tap_top.power_on_reset.copy[" + std::to_string(c) + "].count");
    for (size_t i = missing; i < d.missing.size(); i++)
        fail(bench, "no probe %s", d.missing[i].c_str());
    if (d.missing.size() > missing)
        return;

    struct Flip {
        size_t instance;
        int copy, flop, bit;
    };
    const int widths[] = {3, 2, 1};
    const char* const flop_names[] = {"por_chain", "request_sync", "domain_reset"};
    bool power = domain == "power";
    std::vector<size_t> chosen;
    for (size_t i = 0; i < instances.size(); i++)
        if (!power && instances[i].name.find(domain) != std::string::npos)
            chosen.push_back(i);

    // Copies 1 and 2 first, then copy 0, whose reset some single logic reads.
    // A domain with fewer than eight synchronizers has each flop flipped more
    // than once, because the effect of a flip can depend on when it lands.
    int repeats = power ? 1 : std::max(1, 8 / std::max(1, int(chosen.size())));
    for (int phase = 0; phase < 2; phase++) {
        std::vector<Flip> flips;
        for (int c : phase == 0 ? std::vector<int>{1, 2} : std::vector<int>{0}) {
            if (power)
                flips.push_back({0, c, -1, 10});
            for (int k = 0; k < repeats; k++)
                for (size_t i : chosen)
                    for (int flop = 0; flop < 3; flop++)
                        for (int bit = 0; bit < widths[flop]; bit++)
                            flips.push_back({i, c, flop, bit});
        }
        std::shuffle(flips.begin(), flips.end(), bench.random);

        Checkpoint start = checkpoint(bench);
        bench.monitor.first_error_ps = bench.capture.first_error_ps = UINT64_MAX;
        uint64_t spacing = power ? 20 * us : 2 * us;
        uint64_t duration = spacing * flips.size() + 20 * us;
        Traffic traffic = mixed_traffic();
        traffic.stall = 0.0;
        traffic.max_gap = 600;
        int per_port = int(duration / (3 * us)) + 4;
        for (int n = 0; n < taps; n++)
            offer(bench, n, per_port, traffic);
        bench.run_for(10 * us);

        int wrong = 0, silent = 0;
        std::vector<std::pair<uint64_t, std::string>> log;
        std::vector<uint32_t> asserted(instances.size(), 0);
        bench.watcher = [&] {
            for (size_t i = 0; i < instances.size(); i++)
                asserted[i] |= uint32_t(instances[i].rst.bits(0, 3) | instances[i].rst_por.bits(0, 3));
        };
        for (const Flip& flip : flips) {
            if (bench.stopped)
                break;
            std::fill(asserted.begin(), asserted.end(), 0);
            uint64_t when = bench.now() + 50 * ns + bench.random() % uint64_t(spacing / 2);
            Signal& target = flip.flop < 0 ? power_counts[size_t(flip.copy)] : instances[flip.instance].flops[size_t(flip.copy)][size_t(flip.flop)];
            bench.at(when, [&bench, &target, flip] {
                target.set(size_t(flip.bit), 1, target.bits(size_t(flip.bit), 1) ^ 1);
                bench.flips++;
            });
            std::string what = flip.flop < 0 ? "power_on_reset copy " + std::to_string(flip.copy) + " count bit 10"
                                             : instances[flip.instance].name + " copy " + std::to_string(flip.copy) +
                                                   " " + flop_names[flip.flop] + " bit " + std::to_string(flip.bit);
            log.push_back({when, what});
            bench.run_until(when + spacing);

            // the instances that must see the copy in reset
            uint32_t copy = 1u << flip.copy;
            bool one_copy = true, reached = true;
            std::string seen;
            for (size_t i = 0; i < instances.size(); i++) {
                bool target_instance = power || i == flip.instance;
                one_copy &= (asserted[i] & ~copy) == 0;
                if (target_instance)
                    reached &= (asserted[i] & copy) != 0;
                if (asserted[i] & ~copy)
                    seen += " " + instances[i].name.substr(12) + " copies " + std::to_string(asserted[i]);
            }
            wrong += !one_copy;
            silent += !reached;
            expect(bench, "one_copy", one_copy, "%s asserted other copies (in binary):%s", what.c_str(), seen.c_str());
            expect(bench, "asserted", reached, "%s did not assert the reset of copy %d", what.c_str(), flip.copy);
            if (bench.stopped) {
                note("the simulation stopped after %s at %.3f us", what.c_str(), when * 1e-6);
                break;
            }
        }
        bench.watcher = nullptr;
        settle(bench);
        if (bench.stopped)
            return;

        uint64_t first_error = std::min(bench.monitor.first_error_ps, bench.capture.first_error_ps);
        if (first_error != UINT64_MAX) {
            note("phase %d: first output error at %.3f us, after these flips:", phase, first_error * 1e-6);
            for (const auto& [when, what] : log)
                if (when + 120 * us > first_error && when < first_error)
                    note("  %.3f us %s", when * 1e-6, what.c_str());
        }
        size_t before = bench.failures.size();
        Allow allow;
        if (negated("counters"))
            allow.header_drops[0] ^= 1;
        Counters delta = check_counters(bench, start, allow);
        for (size_t i = before; i < bench.failures.size(); i++)
            bench.failures[i] = (phase ? "copy 0: " : "copies 1 and 2: ") + bench.failures[i];
        std::string units;
        for (int u = 0; u < 15; u++) {
            if (delta.voter[size_t(u)])
                units += " " + std::to_string(u) + ":" + std::to_string(delta.voter[size_t(u)]);
        }
        note("%s: %zu flips, %d asserted another copy, %d did not assert their own; monitor %d, capture %d frames; "
             "voter counts%s", phase ? "copy 0" : "copies 1 and 2", flips.size(), wrong, silent,
             bench.monitor.matched - start.monitor, bench.capture.matched - start.capture,
             units.empty() ? " none" : units.c_str());
        bench.write(reg::flags, {0xF});
    }
}

// power-up resets with receive clocks stopped, and core_clk reset boundaries

const char* const core_por_probe = "TOP.tap_top.core_reset.rst_por";

// The clock model holds locked low while its edge count is below LOCK_CYCLES,
// so lock is dropped by clearing both, and it returns 100 reference cycles
// after the count is last cleared.
struct PllLock {
    Design d;
    Signal locked, edges, count;
    bool found = false;

    explicit PllLock(Bench& bench) {
        locked = d.get(bench, "TOP.tap_top.clocks.locked");
        edges = d.get(bench, "TOP.tap_top.clocks.edges");
        count = d.get(bench, "TOP.tap_top.power_on_reset.copy[0].count");
        if (!bench.have_probe(core_por_probe))
            d.missing.push_back(core_por_probe);
        for (const std::string& name : d.missing)
            fail(bench, "no probe %s", name.c_str());
        found = d.missing.empty();
    }

    // The reset asserts at once, so up to two SRAM writes in flight (the table
    // clear runs back to back) lose their data phase, which the SRAM model sees
    // when sram_clk runs again after the reset. They are excused, because the
    // clear that follows rewrites every word.
    uint64_t partial = 0;
    size_t messages = 0;
    bool dropped = false;

    void drop(Bench& bench, uint64_t hold_ps) {
        uint64_t until = bench.now() + hold_ps;
        partial = bench.sram.partial_drive;
        messages = bench.sram.messages.size();
        dropped = true;
        locked.set(0, 1, 0);
        edges.set(0, 32, 0);
        while (bench.now() < until && !bench.stopped) {
            bench.run_for(200 * ns);
            edges.set(0, 32, 0);
        }
    }

    // the time at which the core_clk domain left the power-up reset, 0 if it did not
    uint64_t released(Bench& bench, uint64_t timeout_ps) {
        if (!bench.wait_for([&] { return locked.bit(0); }, timeout_ps))
            return 0;
        bool done = bench.wait_for([&] { return count.bit(10) && bench.probe(core_por_probe) == 0; }, timeout_ps);
        if (!done)
            return 0;
        uint64_t end = bench.now();
        if (dropped) {
            dropped = false;
            bench.run_for(1 * us);
            uint64_t cut = bench.sram.partial_drive - partial;
            if (cut && cut <= 2) {
                bench.sram.partial_drive = partial;
                bench.sram.messages.resize(std::min(messages, bench.sram.messages.size()));
                note("%llu SRAM writes in flight when lock dropped lost their data phase", (unsigned long long)cut);
            }
        }
        return end;
    }
};

// a power-up reset clears the configuration and the table, so the host starts again
void forget_host_state(Bench& bench) {
    bench.config = Config();
    bench.image = TableImage();
    bench.host_table = flowhash::FlowTable();
    for (auto* group : {&catalogue.drop, &catalogue.mirror, &catalogue.quarantine, &catalogue.truncate,
                        &catalogue.unknown})
        group->clear();
}

bool wait_table_ready(Bench& bench) {
    bool ready = bench.wait_for(
        [&] {
            bench.run_for(400 * us);
            return (bench.read(reg::status) & 1) != 0;
        },
        20000 * us);
    if (!ready)
        fail(bench, "STATUS never showed the table ready after the power-up reset");
    return ready;
}

// Nothing has been received since the power-up reset: every tap port counter,
// the lookups and the egress frame counts read zero, and no frame has left.
void expect_unused(Bench& bench, const char* when, uint64_t monitor_frames, uint64_t capture_frames, bool links_down) {
    Counters now = bench.counters();
    for (int n = 0; n < taps; n++) {
        std::string counts;
        bool any = false;
        for (uint32_t count : now.port[size_t(n)]) {
            any |= count != 0;
            counts += " " + std::to_string(count);
        }
        if (any)
            fail(bench, "%s: port %d counters 0 to 8 read%s, all zero expected", when, n, counts.c_str());
    }
    if (now.lookup[0] || now.lookup[1])
        fail(bench, "%s: %u lookups and %u misses counted", when, now.lookup[0], now.lookup[1]);
    for (int s = 0; s < 2; s++)
        if (now.egress[size_t(s)][0] || now.egress[size_t(s)][3])
            fail(bench, "%s: EGRESS_COUNTER %d reads %u and EGRESS_COUNTER %d reads %u, zero expected", when, 8 * s,
                 now.egress[size_t(s)][0], 8 * s + 3, now.egress[size_t(s)][3]);
    uint64_t monitor = bench.monitor_sink.frames - monitor_frames, capture = bench.capture_sink.frames - capture_frames;
    if (monitor || capture)
        fail(bench, "%s: %llu frames left the monitor port and %llu the capture port", when,
             (unsigned long long)monitor, (unsigned long long)capture);
    uint32_t status = bench.read(reg::status);
    if (links_down && (status >> 14) & 3)
        fail(bench, "%s: STATUS %08X, link up [15:14] with no in-band status received", when, status);
    note("%s: STATUS %08X, port 0 counter 0 %u, monitor %llu and capture %llu frames", when, status, now.port[0][0],
         (unsigned long long)monitor, (unsigned long long)capture);
}

void short_traffic_check(Bench& bench) {
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    for (int n = 0; n < taps; n++)
        offer(bench, n, 20, traffic);
    settle(bench);
    check_counters(bench, start, Allow());
    note("after the receive clocks started: monitor %d, capture %d frames", bench.monitor.matched - start.monitor,
         bench.capture.matched - start.capture);
}

// Every tap and egress receive clock is held low from time zero, so the
// receive domains see the power-up reset without a clock edge.
void power_up_clocks_stopped(Bench& bench) {
    for (auto& source : bench.tap)
        source->clock.stop();
    for (auto& source : bench.egress_rx)
        source->clock.stop();
    PllLock pll(bench);
    if (!pll.found) {
        bench.fatal = true;
        return;
    }

    // The transmit pins start from the random state until the reset reaches them.
    // The PHYs are held in reset meanwhile, so the outputs are checked from its end.
    size_t monitor_cut = bench.monitor.allow_cut(0, UINT64_MAX), capture_cut = bench.capture.allow_cut(0, UINT64_MAX);
    uint64_t released = pll.released(bench, 100 * us);
    if (!released) {
        fail(bench, "the power-up reset did not end");
        bench.fatal = true;
        return;
    }
    bench.monitor.close_cut(monitor_cut, released);
    bench.capture.close_cut(capture_cut, released);
    uint64_t monitor_frames = bench.monitor_sink.frames, capture_frames = bench.capture_sink.frames;
    note("power-up reset ended at %.2f us, every receive clock stopped", released * 1e-6);

    bench.run_until(released + 40 * us);
    expect_unused(bench, "40 us after the power-up reset", monitor_frames, capture_frames, true);
    uint32_t status = bench.read(reg::status);
    if ((status >> 4) & 0x3FF)
        fail(bench, "STATUS %08X, a stopped receive clock shown present in [13:4]", status);
    if (!wait_table_ready(bench)) {
        bench.fatal = true;
        return;
    }
    bench.run_for(100 * us);
    expect_unused(bench, "after the table clear", monitor_frames, capture_frames, true);

    for (auto& source : bench.tap)
        source->clock.resume(bench.now());
    for (auto& source : bench.egress_rx)
        source->clock.resume(bench.now());
    bench.run_for(50 * us);
    expect_unused(bench, "50 us after the receive clocks started", monitor_frames, capture_frames, false);

    power_up(bench);
    if (!bench.fatal)
        short_traffic_check(bench);
}

// In service: port 2 commits six frames and the egress PHYs send three each,
// then their clocks stop, the PLLs lose lock and lock again, and the clocks
// return only after the power-up reset.
void relock_stopped_clocks(Bench& bench) {
    PllLock pll(bench);
    if (!pll.found)
        return;
    const int port = 2;
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.flows = catalogue.kept();
    traffic.stall = 0.0;
    offer(bench, port, 6, traffic);
    for (auto& source : bench.egress_rx)
        for (int i = 0; i < 3; i++) {
            WireFrame wire;
            wire.frame = std::make_shared<Sent>();
            wire.frame->bytes = raw_frame(64, next_serial(), bench.random);
            source->send(wire);
        }
    settle(bench);
    Counters delta = check_counters(bench, start, Allow());
    if (delta.egress[0][3] != 3 || delta.egress[1][3] != 3)
        fail(bench, "3 frames from each egress PHY, EGRESS_COUNTER 3 and 11 rose by %u and %u", delta.egress[0][3],
             delta.egress[1][3]);

    bench.tap[size_t(port)]->clock.stop();
    for (auto& source : bench.egress_rx)
        source->clock.stop();
    bench.run_for(5 * us);
    uint64_t monitor_frames = bench.monitor_sink.frames, capture_frames = bench.capture_sink.frames;
    uint64_t dropped = bench.now();
    pll.drop(bench, 2 * us);
    uint64_t released = pll.released(bench, 20 * us);
    forget_host_state(bench);
    if (!released) {
        fail(bench, "the power-up reset did not end after lock returned");
        bench.fatal = true;
        return;
    }
    note("lock dropped at %.2f us, power-up reset ended at %.2f us with port %d and the egress receive clocks stopped",
         dropped * 1e-6, released * 1e-6, port);

    bench.run_until(released + 30 * us);
    expect_unused(bench, "30 us after the power-up reset", monitor_frames, capture_frames, true);
    if (!wait_table_ready(bench)) {
        bench.fatal = true;
        return;
    }
    bench.run_for(100 * us);
    expect_unused(bench, "after the table clear", monitor_frames, capture_frames, true);

    bench.tap[size_t(port)]->clock.resume(bench.now());
    for (auto& source : bench.egress_rx)
        source->clock.resume(bench.now());
    bench.run_for(50 * us);
    expect_unused(bench, "50 us after the clocks returned", monitor_frames, capture_frames, false);

    power_up(bench);
    if (!bench.fatal)
        short_traffic_check(bench);
}

// SPI writes whose spi_cs_n falls during a power-up reset, bits clocked before and
// after its end. The target must ignore each one until spi_cs_n rises, so every
// TRUNC_LENGTH keeps its reset value of 128.
void relock_spi_write(Bench& bench) {
    PllLock pll(bench);
    if (!pll.found)
        return;
    const Bytes write = {0x02, 0x00, 0x21, 0x00, 0x00, 0x03, 0x33};
    struct Trial {
        int bits;
        uint64_t period, last_before, after;  // bits in the reset, then the first edge after its end
    };
    std::vector<Trial> trials;
    for (int bits = 1; bits <= 15; bits++)
        trials.push_back({bits, 500 * ns, 1 * us, 1 * us});
    trials.push_back({1, 100 * ns, 200 * ns, 100 * ns});

    Vtap_top& top = *bench.top;
    int taken = 0;
    uint64_t lock_delay = 0;  // from the end of a drop to the return of lock, measured
    for (const Trial& trial : trials) {
        // The release comes 1,024 reference cycles (8.19 us) after lock returns. A
        // trial whose SPI begins less than 2 us into that span is timed from the
        // counter after lock; a longer one begins while the PLLs are unlocked and
        // is timed from the lock delay of the trials before it.
        uint64_t first_before = trial.last_before + uint64_t(trial.bits - 1) * trial.period;
        bool early = first_before + 2 * us > 1024 * 8 * ns;
        std::vector<uint64_t> edges;
        auto schedule = [&](uint64_t end) {
            uint64_t first_edge = end - first_before;
            bench.at(first_edge - trial.period / 2, [&top] {
                top.spi_cs_n = 0;
                top.spi_mosi = 0;
            });
            for (int i = 0; i < trial.bits; i++)
                edges.push_back(first_edge + uint64_t(i) * trial.period);
            for (int i = 0; i < 8 * int(write.size()); i++)
                edges.push_back(end + trial.after + uint64_t(i) * 100 * ns);
            for (size_t i = 0; i < edges.size(); i++) {
                bool level = i >= size_t(trial.bits) && ((write[(i - size_t(trial.bits)) / 8] >> (7 - (i - size_t(trial.bits)) % 8)) & 1);
                uint64_t half = i < size_t(trial.bits) ? trial.period / 2 : 50 * ns;
                bench.at(edges[i] - half / 2, [&top, level] { top.spi_mosi = level; });
                bench.at(edges[i], [&top] { top.spi_sck = 1; });
                bench.at(edges[i] + half, [&top] { top.spi_sck = 0; });
            }
            bench.at(edges.back() + 100 * ns, [&top] {
                top.spi_cs_n = 1;
                top.spi_mosi = 0;
            });
        };
        if (early) {
            if (!lock_delay) {
                fail(bench, "trial of %d bits has no measured lock delay", trial.bits);
                break;
            }
            schedule(bench.now() + 1 * us + lock_delay + 1024 * 8 * ns + 40 * ns);
        }
        pll.drop(bench, 1 * us);
        uint64_t drop_end = bench.now();
        if (!bench.wait_for([&] { return pll.locked.bit(0); }, 5 * us)) {
            fail(bench, "lock did not return");
            break;
        }
        lock_delay = bench.now() - drop_end;

        // the counter gives the time left to the release, one reference cycle a count
        if (!early) {
            uint32_t wanted = 1024 - uint32_t((first_before + 2 * us) / (8 * ns));
            bench.wait_for([&] { return pll.count.bits(0, 11) >= wanted; }, 20 * us);
            schedule(bench.now() + (1024 - pll.count.bits(0, 11)) * 8 * ns + 40 * ns);
        }
        uint64_t finish = edges.back() + 100 * ns;

        uint64_t released = pll.released(bench, 20 * us);
        bench.run_until(finish + 1 * us);
        auto lengths = bench.read(reg::trunc_length, 12);
        double last_in = (double(released) - double(edges[size_t(trial.bits) - 1])) * 1e-6;
        double first_out = (double(edges[size_t(trial.bits)]) - double(released)) * 1e-6;
        if (!released || last_in <= 0.0 || first_out <= 0.0) {
            fail(bench, "trial of %d bits missed its timing: last edge %.3f us before the reset's end, next %.3f us "
                 "after it", trial.bits, last_in, first_out);
            continue;
        }
        bool kept = std::all_of(lengths.begin(), lengths.end(), [](uint32_t length) { return length == 128; });
        taken += !kept;
        if (!kept)
            fail(bench, "write with %d bits clocked in the power-up reset (last %.2f us before its end) was taken: "
                 "TRUNC_LENGTH1 reads 0x%X, 0x80 expected", trial.bits, last_in, lengths[1]);
        note("%2d bits, last %.2f us before the reset's end, next %.2f us after: TRUNC_LENGTH1 0x%X", trial.bits,
             last_in, first_out, lengths[1]);
    }
    note("%d of %zu writes begun in the power-up reset were taken", taken, trials.size());

    forget_host_state(bench);
    power_up(bench);
}

// a frame of a flow of its own, which takes DEFAULT_ACTION
std::shared_ptr<Sent> lone_frame(Bench& bench, int port, int gap = 12) {
    Flow flow = random_flow(bench.random);
    while (flow.min_length() > 64)
        flow = random_flow(bench.random);
    return bench.send(port, build_frame(flow, 64, next_serial(), bench.random), gap);
}

// Line-rate 64-byte frames on every port through a core_clk reset of 20.8 us.
// Frames that committed before the reset began may be discarded with the
// buffer. A frame that commits during the reset stays in its FIFO and is
// looked up and forwarded after it, unless it finds no room there (an overflow
// drop) or meets congestion, both counted, or is late at the merge. The burst of
// about 640 frames is well within what the buffer admits, so no congestion is
// expected. RELEASE_DELAY is raised to 64 us, so that every frame held in a FIFO
// through the reset reaches the merge before it is due and none is late.
void reset_core_commits(Bench& bench) {
    std::string probe = reset_probe(Domain::core);
    if (!bench.have_probe(probe)) {
        fail(bench, "no probe %s", probe.c_str());
        return;
    }
    if (bench.config.default_action != flowhash::action_mirror) {
        Config config = bench.config;
        config.default_action = flowhash::action_mirror;
        bench.set_config(config);
    }
    set_release_delay(bench, 8000);
    Checkpoint start = checkpoint(bench);
    const int per_port = 80;
    std::vector<std::shared_ptr<Sent>> frames;
    for (int i = 0; i < per_port; i++)
        for (int n = 0; n < taps; n++)
            frames.push_back(lone_frame(bench, n));
    for (auto& frame : frames)
        frame->losable = true;

    uint64_t asserted = 0, released = 0;
    bench.watcher = [&] {
        uint32_t value = bench.probe(probe);
        if (value && !asserted)
            asserted = bench.now();
        if (asserted && !value && !released)
            released = bench.now();
    };
    bench.run_for(8 * us);
    bench.write(reg::domain_reset, {1u << Domain::core});
    bench.run_for(20800 * ns - 5600 * ns);
    bench.write(reg::domain_reset, {0});
    bench.wait_for([&] { return released != 0; }, 5 * us);
    bench.watcher = nullptr;
    settle(bench);
    if (!asserted || !released) {
        fail(bench, "core_clk reset not seen at %s", probe.c_str());
        return;
    }

    Allow allow;
    allow.losses = true;
    allow.loose_ports = 0xFF;
    Counters delta = check_counters(bench, start, allow);
    set_release_delay(bench, release::default_delay);
    uint32_t late = delta.merge[1];
    note("core_clk reset from %.3f to %.3f us (%.2f us), %u late frames", asserted * 1e-6, released * 1e-6,
         (released - asserted) * 1e-6, late);
    std::vector<std::string> excess;
    uint32_t excess_frames = 0;
    uint64_t committed_after = asserted + 500 * ns, committed_before = asserted - 1 * us;
    for (int n = 0; n < taps; n++) {
        int sent = 0, inside = 0, left = 0, lost_before = 0, lost_near = 0, lost_after = 0, inside_left = 0;
        for (const auto& frame : frames) {
            if (frame->port != n)
                continue;
            sent++;
            bool gone = frame->monitor_index < 0;
            bool during = frame->end_ps >= asserted && frame->end_ps < released;
            inside += during;
            inside_left += during && !gone;
            left += !gone;
            if (!gone)
                continue;
            if (frame->end_ps < committed_before)
                lost_before++;
            else if (frame->end_ps < committed_after)
                lost_near++;
            else
                lost_after++;
        }
        const auto& count = delta.port[size_t(n)];
        note("port %d: %d sent, %d ended in the reset and %d of those left; committed %u, overflow %u, released %u, "
             "congestion %u; lost %d before, %d at and %d after its start",
             n, sent, inside, inside_left, count[0], count[4], count[6], count[8], lost_before, lost_near, lost_after);
        if (count[0] + count[4] != uint32_t(sent))
            fail(bench, "port %d: %u committed and %u overflow drops for %d good frames", n, count[0], count[4], sent);
        if (count[1] || count[2] || count[3] || count[5])
            fail(bench, "port %d: %u FCS, %u length, %u RX_ER and %u header drops counted, none expected", n,
                 count[1], count[2], count[3], count[5]);
        char text[200];
        std::snprintf(text, sizeof text, "port %d: %d frames that ended 0.5 us or more after the core_clk reset began "
                      "never left, with %u overflow drops and %u congestion drops counted", n, lost_after, count[4],
                      count[8]);
        if (uint32_t(lost_after) < count[4])
            fail(bench, "%s", text);
        if (uint32_t(lost_after) > count[4] + count[8]) {
            excess_frames += uint32_t(lost_after) - count[4] - count[8];
            excess.push_back(text);
        }
        if (count[6] > count[0] || count[6] < uint32_t(left))
            fail(bench, "port %d released %u frames from its FIFO, with %u committed and %d forwarded", n, count[6],
                 count[0], left);
    }
    // late frames are counted over all ports, so they cover the excess of all ports together
    if (excess_frames > late)
        for (const std::string& text : excess)
            fail(bench, "%s, and %u late frames over all ports", text.c_str(), late);
}

// One frame a trial, whose last byte comes 1 to 5 us before the end of a
// core_clk reset. It commits during the reset and must leave after it.
void reset_core_single(Bench& bench) {
    std::string probe = reset_probe(Domain::core);
    if (!bench.have_probe(probe)) {
        fail(bench, "no probe %s", probe.c_str());
        return;
    }
    Checkpoint start = checkpoint(bench);
    struct Trial {
        std::shared_ptr<Sent> frame;
        uint64_t asserted = 0, released = 0;
    };
    std::vector<Trial> trials(5);
    uint64_t clear_ps = (8 * 7 * 2 + 1) * bench.spi.half;
    for (size_t k = 0; k < trials.size(); k++) {
        Trial& trial = trials[k];
        int port = int(3 * k) % taps;
        uint64_t lead = uint64_t(k + 1) * us;
        bench.write(reg::domain_reset, {1u << Domain::core});
        bench.wait_for([&] { return bench.probe(probe) != 0; }, 2 * us);
        trial.asserted = bench.now();
        bench.run_for(2 * us);

        uint64_t cleared = 0;
        uint64_t clear_start = bench.now();
        bench.write_async(reg::domain_reset, {0}, [&cleared](uint64_t end) { cleared = end; });
        bench.at(clear_start + clear_ps - lead - 600 * ns, [&bench, &trial, port] { trial.frame = lone_frame(bench, port); });
        bench.wait_for([&] { return cleared && bench.probe(probe) == 0; }, 20 * us);
        trial.released = bench.now();
        bench.run_for(30 * us);
    }
    settle(bench);

    for (const Trial& trial : trials) {
        if (!trial.frame || !trial.frame->end_ps) {
            fail(bench, "a trial frame was not sent");
            continue;
        }
        double lead = (double(trial.released) - double(trial.frame->end_ps)) * 1e-6;
        double into = (double(trial.frame->end_ps) - double(trial.asserted)) * 1e-6;
        note("frame %d on port %d: last byte %.2f us into the core_clk reset and %.2f us before its end, %s",
             trial.frame->id, trial.frame->port, into, lead, trial.frame->monitor_index >= 0 ? "left" : "never left");
        if (trial.frame->monitor_index < 0)
            fail(bench, "frame %d on port %d, last byte %.2f us before the end of the core_clk reset, was not forwarded",
                 trial.frame->id, trial.frame->port, lead);
    }
    Allow allow;
    allow.loose_ports = 0xFF;
    check_counters(bench, start, allow);
}

// key record ECC

std::vector<Flow> key_flows;

bool takes_ports(const Flow& flow) {
    bool l4 = flow.protocol == 6 || flow.protocol == 17 || flow.protocol == 132;
    return l4 && (flow.layer == Layer::ipv6 || (flow.layer == Layer::ipv4 && (flow.fragment & 0x1FFF) == 0));
}

// key record positions that the flow's key carries, the rest being zero
std::vector<int> used_key_bytes(const Flow& flow) {
    std::vector<int> out;
    auto range = [&out](int from, int to) {
        for (int k = from; k <= to; k++)
            out.push_back(k);
    };
    range(0, 11);
    if (flow.tags)
        range(12, 13);
    range(14, 15);
    if (flow.layer != Layer::ethernet)
        out.push_back(16);
    if (flow.layer == Layer::ipv4) {
        range(30, 33);
        range(46, 49);
    }
    if (flow.layer == Layer::ipv6)
        range(18, 49);
    if (takes_ports(flow))
        range(50, 53);
    return out;
}

std::vector<int> unused_key_bytes(const Flow& flow) {
    std::vector<int> used = used_key_bytes(flow), out;
    for (int k = 0; k < 64; k++)
        if (std::find(used.begin(), used.end(), k) == used.end())
            out.push_back(k);
    return out;
}

// Flows of fixed shapes, each installed with an action that differs from
// DEFAULT_ACTION (mirror), so a frame hashed from a wrong key leaves differently.
void install_key_flows(Bench& bench) {
    if (!key_flows.empty())
        return;
    struct Shape {
        Layer layer;
        int tags, action;
    };
    const Shape shapes[] = {
        {Layer::ipv4, 0, flowhash::action_quarantine},
        {Layer::ipv6, 1, flowhash::action_truncate0 + 4},
        {Layer::ipv4, 1, flowhash::action_drop},
        {Layer::ipv6, 0, flowhash::action_quarantine},
        {Layer::ipv4, 2, flowhash::action_truncate0 + 3},
    };
    for (const Shape& shape : shapes) {
        Flow flow;
        do
            flow = random_flow(bench.random);
        while (flow.layer != shape.layer || flow.tags != shape.tags || flow.ihl != 5 || !takes_ports(flow));
        flow.action = shape.action;
        if (!bench.install(flow, flow.action))
            fail(bench, "flow install failed");
        key_flows.push_back(flow);
    }
}

// The key record of one port: its fault hook and its words, {bank, key byte}.
// Without a hook the words are flipped through the probe, so that the checks
// still run against a record that has no check bits.
struct KeyRecord {
    const FaultSite* site = nullptr;
    Signal words;
    int width = 8;

    uint64_t word(int address) const { return words.bits(0, width, size_t(address)); }
    int key_byte(int address) const { return int(words.bits(0, 8, size_t(address))); }

    void flip(int address, int bit) {
        if (site) {
            flip_ram(*site, address, bit);
            return;
        }
        size_t low = size_t(bit % 8);
        uint64_t old = words.bits(low, 1, size_t(address));
        words.set(size_t(address) * words.element * 8 + low, 1, old ^ 1);
    }
};

std::array<KeyRecord, taps> key_records(Bench& bench) {
    std::array<KeyRecord, taps> records;
    std::string missing;
    for (int n = 0; n < taps; n++) {
        KeyRecord& record = records[size_t(n)];
        std::string tap = ".tap[" + std::to_string(n) + "].";
        for (const FaultSite& site : fault_sites().rams)
            if (site.name.find(tap) != std::string::npos && site.name.find("key") != std::string::npos)
                record.site = &site;

        Design scratch;
        if (record.site)
            record.words = scratch.get(bench, record.site->name + ".key_mem");
        if (!record.words.data)
            record.words = scratch.get(bench, "TOP.tap_top" + tap + "port.receive.key.key_mem");
        if (!record.words.data)
            fail(bench, "port %d: no probe of key_mem", n);

        if (!record.site)
            missing += (missing.empty() ? "" : ",") + std::to_string(n);
        else if (record.site->depth != 128 || record.site->width != 13)
            fail(bench, "%s is %d x %d, the key record must be 128 x 13", record.site->name.c_str(),
                 record.site->depth, record.site->width);
        else
            record.width = 13;
    }
    if (!missing.empty())
        fail(bench, "no key record fault site (a RAM site named .tap[N]. and key) on ports %s, among %zu RAM sites; "
             "the words are flipped through key_mem instead", missing.c_str(), fault_sites().rams.size());
    return records;
}

// Bits flipped in the bank that a frame fills, 100 byte times after its SFD.
// By then every key byte of the frame is written, and its readout starts only
// after the frame has ended. The bank is the one whose MAC bytes are the
// frame's, and the flips must still be in place when the frame ends.
struct KeyTrap {
    int port = 0;
    const Flow* flow = nullptr;
    std::shared_ptr<Sent> frame;
    std::vector<std::pair<int, int>> flips;  // key byte, code bit
    int bank = -1;
    uint64_t flipped_ps = 0;
    bool held_checked = false;
    std::string problem;
    std::vector<std::pair<int, uint64_t>> damaged;  // address, word after the flips
    std::vector<uint64_t> original;                 // the same words before the flips

    static constexpr uint64_t delay_ps = 100 * 8 * ns;

    int words() const {
        std::set<int> distinct;
        for (const auto& flip : flips)
            distinct.insert(flip.first);
        return int(distinct.size());
    }

    std::string describe() const {
        std::string text;
        for (const auto& [position, bit] : flips)
            text += (text.empty() ? "" : " ") + std::to_string(position) + "." + std::to_string(bit);
        return text;
    }

    void poll(Bench& bench, KeyRecord& record, bool used) {
        if (!frame->sfd_ps || held_checked || !problem.empty())
            return;
        if (flipped_ps) {
            if (!frame->end_ps)
                return;
            // the sweep may write a single error back before the readout reaches it
            for (size_t i = 0; i < damaged.size(); i++) {
                uint64_t word = record.word(damaged[i].first);
                if (word != damaged[i].second && word != original[i])
                    problem = "word " + std::to_string(damaged[i].first) + " was rewritten before the frame ended";
            }
            held_checked = true;
            return;
        }
        if (bench.now() < frame->sfd_ps + delay_ps)
            return;
        if (frame->end_ps) {
            problem = "the frame ended before the flip";
            return;
        }
        if (!record.words.data) {
            problem = "no key_mem probe";
            return;
        }

        flowhash::Key key = flow->key();
        int matches = 0;
        for (int b = 0; b < 2; b++) {
            bool same = true;
            for (int k = 0; k < 12; k++)
                same = same && record.key_byte(64 * b + k) == key.bytes[size_t(k)];
            if (same) {
                bank = b;
                matches++;
            }
        }
        if (matches != 1) {
            problem = std::to_string(matches) + " banks hold the frame's MAC bytes";
            return;
        }
        for (const auto& flip : flips)
            if (used && record.key_byte(64 * bank + flip.first) != key.bytes[size_t(flip.first)])
                problem = "key byte " + std::to_string(flip.first) + " not written";
        if (!problem.empty())
            return;

        for (const auto& flip : flips)
            original.push_back(record.word(64 * bank + flip.first));
        for (const auto& [position, bit] : flips)
            record.flip(64 * bank + position, bit);
        for (const auto& flip : flips)
            damaged.push_back({64 * bank + flip.first, record.word(64 * bank + flip.first)});
        bench.flips++;
        flipped_ps = bench.now();
    }
};

enum class KeyCase { single, twin, unused };

// Bits of the key record flipped in the bank that a 200-byte target frame
// fills, during mixed traffic on every port. single: one bit in each of one
// or two words that the key uses, corrected and counted. twin: two bits of one
// used word, the frame dropped at its header and counted uncorrectable.
// unused: one and two bits in words that the frame's key does not use, which the sweep
// counts once each.
void key_ecc(Bench& bench, KeyCase mode) {
    const char* const names[] = {"key_ecc_single", "key_ecc_double", "key_ecc_unused"};
    current_case = names[int(mode)];
    std::array<KeyRecord, taps> records = key_records(bench);
    install_key_flows(bench);
    bench.write(reg::flags, {0xF});
    Checkpoint start = checkpoint(bench);
    Traffic traffic = mixed_traffic();
    traffic.stall = 0.0;

    const std::vector<int> ports = mode == KeyCase::single ? std::vector<int>{0, 3, 4, 7}
                                   : mode == KeyCase::twin ? std::vector<int>{1, 6}
                                                           : std::vector<int>{2, 5};
    const int per_port = mode == KeyCase::twin ? 2 : 3;
    std::vector<KeyTrap> traps;
    auto pick = [&bench](const std::vector<int>& from) { return from[bench.random() % from.size()]; };
    for (int n = 0; n < taps; n++) {
        offer(bench, n, 6, traffic);
        if (std::find(ports.begin(), ports.end(), n) == ports.end()) {
            offer(bench, n, 5 * per_port, traffic);
            continue;
        }
        for (int j = 0; j < per_port; j++) {
            KeyTrap trap;
            trap.port = n;
            // the unused case needs IPv4 frames, whose IPv6 address bytes stay empty
            trap.flow = mode == KeyCase::unused ? &key_flows[size_t(2 * j % 6)] : &key_flows[size_t(n + j) % 5];
            std::vector<int> used = used_key_bytes(*trap.flow), unused = unused_key_bytes(*trap.flow);
            int bit = int(bench.random() % 13), other = (bit + 1 + int(bench.random() % 12)) % 13;
            if (mode == KeyCase::single) {
                int first = pick(used);
                trap.flips.push_back({first, bit});
                int second = pick(used);
                if (j == 1 && std::abs(second - first) > 1)
                    trap.flips.push_back({second, int(bench.random() % 13)});
            } else if (mode == KeyCase::twin) {
                int position = pick(used);
                trap.flips = {{position, bit}, {position, other}};
            } else {
                int single = pick(unused), twin = pick(unused);
                while (twin == single)
                    twin = pick(unused);
                trap.flips = {{single, bit}, {twin, bit}, {twin, other}};
            }
            trap.frame = bench.send(n, build_frame(*trap.flow, 200, next_serial(), bench.random), 12, -1,
                                    "key record flipped");
            trap.frame->key_uncorrectable = mode == KeyCase::twin;
            traps.push_back(trap);
            offer(bench, n, 5, traffic);
        }
    }

    bool used = mode != KeyCase::unused;
    bench.watcher = [&] {
        for (KeyTrap& trap : traps)
            trap.poll(bench, records[size_t(trap.port)], used);
    };
    settle(bench);
    bench.watcher = nullptr;

    std::array<uint32_t, 15> flipped{};
    for (const KeyTrap& trap : traps) {
        const Sent& frame = *trap.frame;
        expect(bench, "injected", trap.flipped_ps && trap.held_checked && trap.problem.empty(),
               "frame %d on port %d, key bytes.bits %s: %s", frame.id, trap.port, trap.describe().c_str(),
               !trap.problem.empty() ? trap.problem.c_str()
               : trap.held_checked   ? "flipped and held until the frame ended"
                                     : "never flipped");
        if (mode == KeyCase::single)
            flipped[size_t(trap.port)] += uint32_t(trap.words());
        // the sweep finds the words that no key reads: the single flip is counted
        // corrected and the double flip uncorrectable, once each
        if (mode == KeyCase::unused)
            flipped[size_t(trap.port)] += 1;
        note("port %d: frame %d (action %d), key bytes.bits %s in bank %d, %.3f us after the SFD", trap.port, frame.id,
             trap.flow->action, trap.describe().c_str(), trap.bank,
             trap.flipped_ps ? (trap.flipped_ps - frame.sfd_ps) * 1e-6 : 0.0);
    }

    Allow allow;
    if (mode == KeyCase::unused)
        for (const KeyTrap& trap : traps)
            allow.uncorrectable[size_t(trap.port)] += 1;
    if (negated("counters"))
        allow.uncorrectable[size_t(ports[0])] ^= 1;
    Counters delta = check_counters(bench, start, allow);
    for (size_t u = 0; u < 15; u++)
        expect(bench, "corrected", delta.corrected[u] == flipped[u],
               "unit %zu counted %u corrected words, %u flipped words were found", u, delta.corrected[u], flipped[u]);
    bool flagged = (delta.flags & 2) != 0;
    expect(bench, "flag", flagged == (mode != KeyCase::single), "FLAGS %X, bit 1 (uncorrectable error seen) %s",
           delta.flags, flagged ? "set" : "clear");
    std::string counts;
    for (int port : ports)
        counts += " port " + std::to_string(port) + ": corrected " + std::to_string(delta.corrected[size_t(port)]) +
                  ", uncorrectable " + std::to_string(delta.uncorrectable[size_t(port)]) + ", header drops " +
                  std::to_string(delta.port[size_t(port)][5]) + ";";
    note("%s", counts.c_str());
    bench.write(reg::flags, {0xF});
}

// 0 clean, 1 correctable, 2 uncorrectable, for a (13,8) key record word
int key_decode(uint64_t code) {
    static const int positions[8] = {3, 5, 6, 7, 9, 10, 11, 12};
    int syndrome = int(code >> 8) & 15;
    for (int i = 0; i < 8; i++)
        if ((code >> i) & 1)
            syndrome ^= positions[i];
    bool parity = __builtin_popcountll(code & 0x1FFF) & 1;
    if (syndrome == 0 && !parity)
        return 0;
    return parity && syndrome <= 12 ? 1 : 2;
}

// One bit of one idle key record word and two bits of another on every port, in
// a quiet spell: the sweep writes the first back and rewrites the second as the
// poison word, and each is counted once however many sweeps pass.
void key_scrub(Bench& bench) {
    current_case = "key_scrub";
    constexpr uint64_t poison = 0x0D00;
    std::array<KeyRecord, taps> records = key_records(bench);
    bench.write(reg::flags, {0xF});
    settle(bench);
    Checkpoint start = checkpoint(bench);

    // positions 57 to 63 are never written and never read into a key
    std::array<int, taps> single{}, twin{};
    std::array<uint64_t, taps> original{};
    for (int n = 0; n < taps; n++) {
        KeyRecord& record = records[size_t(n)];
        single[size_t(n)] = twin[size_t(n)] = -1;
        for (int position = 57; position < 64; position++) {
            for (int bank = 0; bank < 2; bank++) {
                int address = 64 * bank + position;
                if (key_decode(record.word(address)) != 0)
                    continue;
                if (single[size_t(n)] < 0)
                    single[size_t(n)] = address;
                else if (twin[size_t(n)] < 0)
                    twin[size_t(n)] = address;
            }
        }
        if (single[size_t(n)] < 0 || twin[size_t(n)] < 0) {
            fail(bench, "port %d: no two clean idle key record words", n);
            return;
        }
        original[size_t(n)] = record.word(single[size_t(n)]);
        int bit = int(bench.random() % 13), other = (bit + 1 + int(bench.random() % 12)) % 13;
        record.flip(single[size_t(n)], int(bench.random() % 13));
        record.flip(twin[size_t(n)], bit);
        record.flip(twin[size_t(n)], other);
        bench.flips += 2;
    }

    // about 16 sweeps of an idle port
    bench.run_for(50 * us);
    Allow allow;
    for (int n = 0; n < taps; n++)
        allow.uncorrectable[size_t(n)] = 1;
    Counters delta = check_counters(bench, start, allow);
    for (int n = 0; n < taps; n++) {
        const KeyRecord& record = records[size_t(n)];
        expect(bench, "corrected", delta.corrected[size_t(n)] == 1, "port %d counted %u corrected words for one",
               n, delta.corrected[size_t(n)]);
        expect(bench, "repaired", record.word(single[size_t(n)]) == original[size_t(n)],
               "port %d word %d holds %03llX, written %03llX", n, single[size_t(n)],
               (unsigned long long)record.word(single[size_t(n)]), (unsigned long long)original[size_t(n)]);
        expect(bench, "poisoned", record.word(twin[size_t(n)]) == poison, "port %d word %d holds %03llX", n,
               twin[size_t(n)], (unsigned long long)record.word(twin[size_t(n)]));
    }
    note("words %d and %d of every port flipped; corrected %u, uncorrectable %u on port 0", single[0], twin[0],
         delta.corrected[0], delta.uncorrectable[0]);
    bench.write(reg::flags, {0xF});
}
}

std::vector<Scenario> scenarios() {
    std::vector<Scenario> list = {
        {"power_up", true, power_up},
        {"short_frames", true, short_frames},
        {"errors", true, errors},
        {"busy", false, busy},
        {"long_run", false, long_run},
        {"drift_extremes", true,
         [](Bench& bench) {
             drift_extremes(bench);
             short_frames(bench);
         }},
        {"crossing", false, crossing},
        {"reset_rx3", true, [](Bench& bench) { domain_reset(bench, 3); }},
        {"reset_core", true, [](Bench& bench) { domain_reset(bench, Domain::core); }},
        {"reset_tx", true, [](Bench& bench) { domain_reset(bench, Domain::tx); }},
        {"reset_sram", true, sram_reset},
        {"fault_sample", true, [](Bench& bench) { faults(bench, false); }},
        {"checker_check", true, checker_check},
        {"oversubscribed", false, oversubscribed},
        {"late_discard", false, late_discard},
        {"stamp_wrap", false, stamp_wrap},
        {"runts_one_port", false, [](Bench& bench) { runts(bench, false); }},
        {"runts_all_ports", false, [](Bench& bench) { runts(bench, true); }},
        {"entry_move", false, entry_move},
        {"table_ecc", false, table_ecc},
        {"reset_sram_header_edge", false, sram_reset_header_edge},
        {"reset_sram_sweep_writeback", false, sram_reset_sweep_writeback},
        {"reset_tx_last_byte", false, tx_reset_last_byte},
        {"idle", false, idle},
        {"faults_every_register", false, [](Bench& bench) { faults(bench, true); }},
        {"faults_codewords", false, [](Bench& bench) { codeword_faults(bench, false); }},
        {"faults_codewords_double", false, [](Bench& bench) { codeword_faults(bench, true); }},
        {"faults_ram_copies", false, ram_copy_faults},
        {"model_flush_decision", false, model_flush_decision},
        {"model_flush_head_load", false, model_flush_head_load},
        {"model_flush_reader", false, model_flush_reader},
        {"model_flush_counts", false, model_flush_counts},
        {"model_merge_visibility", false, model_merge_visibility},
        {"model_discard_walk_push", false, model_discard_walk_push},
        {"model_late_age_latch", false, [](Bench& bench) { late_pair_case(bench, false); }},
        {"model_clamp_release", false, [](Bench& bench) { late_pair_case(bench, true); }},
        {"ecc_header", false, ecc_header},
        {"ecc_buffer", false, ecc_buffer},
        {"ecc_egress", false, ecc_egress},
        {"admission_worst", false, admission_worst},
        {"admission_allowance", false, admission_allowance},
        {"reset_upset_rx", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_rx", ".rx_reset"); }},
        {"reset_upset_erx", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_erx", ".erx_reset"); }},
        {"reset_upset_tx", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_tx", ".tx_reset"); }},
        {"reset_upset_sram", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_sram", ".sram_reset"); }},
        {"reset_upset_core", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_core", ".core_reset"); }},
        {"reset_upset_power", false, [](Bench& bench) { reset_upsets(bench, "reset_upset_power", "power"); }},
        {"key_ecc_single", false, [](Bench& bench) { key_ecc(bench, KeyCase::single); }},
        {"key_ecc_double", false, [](Bench& bench) { key_ecc(bench, KeyCase::twin); }},
        {"key_ecc_unused", false, [](Bench& bench) { key_ecc(bench, KeyCase::unused); }},
        {"key_scrub", false, key_scrub},
    };
    for (int n = 0; n < taps; n++)
        if (n != 3)
            list.push_back({"reset_rx" + std::to_string(n), false, [n](Bench& bench) { domain_reset(bench, n); }});
    for (const Scenario& scenario : rate_scenarios())
        list.push_back(scenario);
    for (const Scenario& scenario : std::vector<Scenario>{
             {"power_up_clocks_stopped", false, power_up_clocks_stopped},
             {"relock_stopped_clocks", false, relock_stopped_clocks},
             {"relock_spi_write", false, relock_spi_write},
             {"reset_core_commits", false, reset_core_commits},
             {"reset_core_single", false, reset_core_single},
         })
        list.push_back(scenario);
    return list;
}

}
