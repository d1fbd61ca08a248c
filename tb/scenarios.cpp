#include "scenarios.h"

#include "traffic.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <set>

namespace tb {

namespace {

Catalogue catalogue;
Counters power_up_counters;
uint32_t free_cells_at_reset = 0;
bool have_free_probe = false;

const char* const free_probe = "TOP.tap_top.buffer.reserve.available_q";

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

// counters that every scenario checks against the model
struct Checkpoint {
    Counters counters;
    Expected expected;
    int monitor = 0, capture = 0, cut = 0, monitor_lost = 0, capture_lost = 0;
    uint64_t monitor_wire = 0, capture_wire = 0;
};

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

struct Allow {
    bool losses = false;          // frames may be lost somewhere after the MAC
    uint32_t loose_ports = 0;     // ports whose counts a reset leaves open
    bool lookup_errors = false;
    bool cut_frames = false;
    uint32_t congestion = 0;      // ports whose frames may meet congestion
};

// compares the counters gained since `start` with what the model expects
Counters check_counters(Bench& bench, const Checkpoint& start, const Allow& allow) {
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
        if (got[4] || got[5])
            fail(bench, "port %d: %u FIFO overflow drops and %u header drops", n, got[4], got[5]);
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
    for (int u = 0; u < 15; u++)
        if (delta.uncorrectable[size_t(u)])
            fail(bench, "unit %d counted %u uncorrectable words", u, delta.uncorrectable[size_t(u)]);
    return delta;
}

void settle(Bench& bench) {
    bench.drain();
    bench.finish_checks();
}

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
    for (int pulse = 0; pulse < 3; pulse++) {
        int window = bench.error_verdict_window(bench.now() - 20 * us, UINT64_MAX);
        bench.write(reg::domain_reset, {1u << Domain::sram});
        bench.run_for(2 * us);
        bench.write(reg::domain_reset, {0});
        bench.wait_for([&] { return bench.probe(probe) == 0; }, 5 * us);
        if (!released_ps)
            released_ps = bench.now();
        bench.close_window(window, bench.now() + 3 * us);
        bench.run_for(30 * us);
    }
    settle(bench);
    bench.sram.on_access = nullptr;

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

    config.release_delay = 2337;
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

// RAMs whose every word the scrubber sweeps in idle cycles, so one flip in a
// quiet spell is corrected and counted exactly once
bool swept(const FaultSite& site) {
    static const char* const names[] = {".buffer.data_ram", ".buffer.link_ram", ".buffer.free_list.ram",
                                        ".buffer.monitor_queue.ram", ".buffer.capture_queue.ram",
                                        ".merge.queue_ram", ".registers.stats.bank["};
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
        {"idle", false, idle},
        {"faults_every_register", false, [](Bench& bench) { faults(bench, true); }},
    };
    for (int n = 0; n < taps; n++)
        if (n != 3)
            list.push_back({"reset_rx" + std::to_string(n), false, [n](Bench& bench) { domain_reset(bench, n); }});
    return list;
}

}
