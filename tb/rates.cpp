#include "scenarios.h"

#include "traffic.h"

#include "Vtap_top.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>

namespace tb {

namespace {

constexpr double core_cycle_ns = 1000.0 / 85.0;
constexpr double merge_decisions_per_s = 85e6 / 5;

// Eight heads due together leave within the decision under way and eight more,
// 45 core cycles at one decision per 5 (Rates), 67 counts.
const int32_t merge_lag_bar = int32_t(std::ceil(45 * core_cycle_ns / 8.0));

// a design variable read in place, bits little-endian through its bytes
struct Net {
    const uint8_t* data = nullptr;
    size_t size = 0;

    uint64_t bits(size_t low, int width) const {
        uint64_t value = 0;
        for (int i = 0; i < width; i++) {
            size_t at = low + size_t(i);
            if (data && at / 8 < size)
                value |= uint64_t((data[at / 8] >> (at % 8)) & 1) << i;
        }
        return value;
    }
    bool bit(size_t index) const { return bits(index, 1) != 0; }
};

Net find_net(Bench& bench, const std::string& name) {
    Net net;
    size_t dot = name.rfind('.');
    const VerilatedScope* scope = bench.context->scopeFind(name.substr(0, dot).c_str());
    const VerilatedVar* var = scope ? scope->varFind(name.substr(dot + 1).c_str()) : nullptr;
    if (!var) {
        fail(bench, "no probe %s", name.c_str());
        return net;
    }
    net.data = static_cast<const uint8_t*>(var->datap());
    net.size = var->entSize();
    return net;
}

int one_hot(uint64_t bits) {
    for (int n = 0; n < taps; n++)
        if (bits == (uint64_t(1) << n))
            return n;
    return -1;
}

// header takes, descriptors and releases at every rising core_clk edge, SRAM
// use every 256 cycles, and the LED of a missing tap clock
struct Recorder {
    struct Descriptor {
        uint64_t ps;
        uint32_t stamp;
        int length;
    };
    struct Release {
        uint64_t ps;
        int port;
        int32_t lag;  // counts past due
        bool capture, late;
    };
    struct Sample {
        uint64_t ps, lookup, other, edges;
    };
    struct Load {
        double lookup = -1.0, other = 0.0, lookup_per_s = 0.0, other_per_s = 0.0;
    };

    Bench& bench;
    int32_t delay;
    Net clock, take, descriptor_valid, descriptor_port, descriptor_code, release_valid, release_capture, time;
    Net chosen, verdict;
    bool level = false;
    uint64_t cycles = 0;
    std::array<std::vector<uint64_t>, taps> takes;
    std::array<std::vector<Descriptor>, taps> descriptors;
    std::array<size_t, taps> released{};
    std::vector<Release> releases;
    std::vector<Sample> samples;
    std::vector<std::pair<uint64_t, bool>> led;
    uint64_t unmatched = 0;
    std::set<uint32_t> lookup_words;
    uint64_t lookup_accesses = 0, other_accesses = 0;
    uint64_t first_ps = 0;
    uint32_t first_now = 0;

    explicit Recorder(Bench& bench) : bench(bench), delay(int32_t(bench.config.release_delay)) {
        const std::string top = "TOP.tap_top.";
        clock = find_net(bench, top + "core_clk");
        take = find_net(bench, top + "header_take");
        descriptor_valid = find_net(bench, top + "descriptor_valid");
        descriptor_port = find_net(bench, top + "descriptor_port");
        descriptor_code = find_net(bench, top + "descriptor_code");
        release_valid = find_net(bench, top + "release_valid");
        release_capture = find_net(bench, top + "release_capture");
        time = find_net(bench, top + "now_merge");
        chosen = find_net(bench, top + "merge.port_q");
        verdict = find_net(bench, top + "merge.verdict_q");
        led.push_back({bench.now(), (bench.top->led >> 3) & 1});
        bench.watcher = [this] { watch(); };
        bench.sram.on_access = [this](bool write, uint32_t address, uint64_t, uint64_t) {
            (!write && lookup_words.count(address) ? lookup_accesses : other_accesses)++;
        };
    }
    ~Recorder() {
        bench.watcher = nullptr;
        bench.sram.on_access = nullptr;
    }

    // SRAM words that lookups of these flows read, where the table sweep and host access take the others
    void watch_lookups(const std::vector<const Flow*>& flows) {
        for (const Flow* flow : flows)
            for (uint32_t bucket : {flow->hash.bucket0, flow->hash.bucket1})
                for (int entry = 0; entry < 2; entry++)
                    for (int half = 0; half < 2; half++)
                        lookup_words.insert(flowhash::sram_address(flowhash::table_index(bucket, entry), half));
    }

    void watch() {
        bool lit = (bench.top->led >> 3) & 1;
        if (lit != led.back().second)
            led.push_back({bench.now(), lit});
        bool high = clock.bit(0);
        bool rising = high && !level;
        level = high;
        if (!rising)
            return;

        uint64_t ps = bench.now();
        uint32_t now = uint32_t(time.bits(0, 32));
        if (!cycles)
            first_ps = ps, first_now = now;
        if (cycles++ % 256 == 0)
            samples.push_back({ps, lookup_accesses, other_accesses, bench.sram.edges});

        uint64_t taken = take.bits(0, taps);
        for (int n = 0; n < taps; n++)
            if ((taken >> n) & 1)
                takes[size_t(n)].push_back(ps);
        if (descriptor_valid.bit(0)) {
            size_t port = size_t(descriptor_port.bits(0, 3));
            descriptors[port].push_back({ps, uint32_t(descriptor_code.bits(0, 32)), int(descriptor_code.bits(44, 11))});
        }
        if (release_valid.bit(0)) {
            int port = one_hot(chosen.bits(0, taps));
            Release release{ps, port, 0, release_capture.bit(0), verdict.bit(2)};
            if (port < 0 || released[size_t(port)] >= descriptors[size_t(port)].size())
                unmatched++;
            else
                release.lag = int32_t(now - descriptors[size_t(port)][released[size_t(port)]++].stamp) - delay;
            releases.push_back(release);
        }
    }

    // timebase counts per ps, with tx_clk following the reference clock
    double rate() const { return (1.0 + bench.reference.ppm() * 1e-6) / 8000.0; }
    double counts_at(uint64_t ps) const { return (double(ps) - double(first_ps)) * rate(); }
    double stamp_offset(uint32_t stamp, uint64_t sfd_ps) const {
        return double(int32_t(stamp - first_now)) - counts_at(sfd_ps);
    }

    // SRAM words per SRAM cycle between two times
    Load sram_load(uint64_t from_ps, uint64_t to_ps) const {
        Load load;
        const Sample* first = nullptr;
        const Sample* last = nullptr;
        for (const Sample& sample : samples) {
            if (sample.ps >= from_ps && !first)
                first = &sample;
            if (sample.ps <= to_ps)
                last = &sample;
        }
        if (!first || !last || last->edges <= first->edges)
            return load;
        double cycles = double(last->edges - first->edges);
        load.lookup = double(last->lookup - first->lookup) / cycles;
        load.other = double(last->other - first->other) / cycles;
        double seconds = double(last->ps - first->ps) * 1e-12;
        load.lookup_per_s = double(last->lookup - first->lookup) / seconds;
        load.other_per_s = double(last->other - first->other) / seconds;
        return load;
    }

    std::vector<Release> output(bool capture) const {
        std::vector<Release> out;
        for (const Release& release : releases)
            if (capture ? release.capture : !release.late)
                out.push_back(release);
        return out;
    }
};

// frames as they left one output, with the TXC rising edges counted at their end
struct Departure {
    std::shared_ptr<Sent> frame;  // none when the checker matched nothing
    uint64_t start_ps, end_ps, edges;
    size_t bytes;
};

struct Departures {
    RgmiiSink& sink;
    std::function<void(const Observed&)> saved;
    std::vector<Departure> list;

    Departures(RgmiiSink& sink, OutputChecker& checker) : sink(sink), saved(sink.on_frame) {
        sink.on_frame = [this, &checker](const Observed& frame) {
            int matched = checker.matched;
            saved(frame);
            list.push_back({checker.matched > matched ? checker.order.back() : nullptr, frame.start_ps, frame.end_ps,
                            this->sink.edges, frame.bytes.size()});
        };
    }
    ~Departures() { sink.on_frame = saved; }
};

// flows whose headers fit a 64-byte frame, installed once
struct RateFlows {
    std::vector<Flow> drop, mirror, quarantine, truncate, miss;
};

RateFlows* rate_flows(Bench& bench) {
    static RateFlows flows;
    static bool installed = false, failed = false;
    if (failed)
        fail(bench, "the flows of the rate scenarios were not installed");
    if (installed)
        return failed ? nullptr : &flows;
    installed = true;

    // a truncation length of at least 128 bytes leaves short frames whole
    int truncate = 0;
    for (int i = 11; i >= 0; i--)
        if (bench.config.trunc_length[size_t(i)] >= 128)
            truncate = flowhash::action_truncate0 + i;
    auto make = [&](std::vector<Flow>& group, int count, int action) {
        while (int(group.size()) < count) {
            Flow flow = random_flow(bench.random);
            if (flow.min_length() > min_frame)
                continue;
            flow.action = action;
            if (action && !bench.install(flow, action)) {
                fail(bench, "flow install failed");
                failed = true;
                return;
            }
            group.push_back(flow);
        }
    };
    make(flows.drop, 4, flowhash::action_drop);
    make(flows.mirror, 3, flowhash::action_mirror);
    make(flows.quarantine, 2, flowhash::action_quarantine);
    make(flows.truncate, 1, truncate);
    make(flows.miss, 2, 0);
    return failed ? nullptr : &flows;
}

std::vector<const Flow*> kept_flows(const RateFlows& flows) {
    return {&flows.mirror[0], &flows.mirror[1], &flows.mirror[2], &flows.quarantine[0], &flows.truncate[0],
            &flows.miss[0], &flows.miss[1]};
}

double percentile(std::vector<double> values, double fraction) {
    if (values.empty())
        return 0.0;
    std::sort(values.begin(), values.end());
    size_t index = size_t(std::ceil(fraction * double(values.size())));
    return values[std::min(values.size() - 1, index ? index - 1 : 0)];
}

uint32_t port_sum(const Counters& delta, int counter) {
    uint32_t sum = 0;
    for (int n = 0; n < taps; n++)
        sum += delta.port[size_t(n)][size_t(counter)];
    return sum;
}

// Latency of every frame that left an output, from its SFD on the tap port to
// its last byte out. A frame is uncongested when at most one frame released
// before it had not yet left when it was released.
struct Latency {
    std::vector<double> uncongested;  // us
    int congested = 0, worst_pairs = 0;
    double congested_max = 0.0, worst_pair_max = 0.0;
    bool aligned = true;

    void add(Bench& bench, const char* name, const std::vector<Departure>& departures,
             const std::vector<Recorder::Release>& releases) {
        if (departures.size() != releases.size()) {
            aligned = false;
            fail(bench, "%s: %zu frames left, %zu were released", name, departures.size(), releases.size());
        }
        size_t count = std::min(departures.size(), releases.size());
        for (size_t i = 0; i < count; i++) {
            const Departure& out = departures[i];
            if (!out.frame || out.frame->port != releases[i].port) {
                if (aligned)
                    fail(bench, "%s: frame %zu left out of release order", name, i);
                aligned = false;
                continue;
            }
            int ahead = 0;
            for (size_t j = i; j-- > 0 && departures[j].end_ps > releases[i].ps;)
                ahead++;
            double latency = double(out.end_ps - out.frame->sfd_ps) * 1e-6;
            if (ahead > 1) {
                congested++;
                congested_max = std::max(congested_max, latency);
                continue;
            }
            uncongested.push_back(latency);
            if (ahead == 1 && out.bytes == size_t(max_frame) && departures[i - 1].bytes == size_t(max_frame)) {
                worst_pairs++;
                worst_pair_max = std::max(worst_pair_max, latency);
            }
        }
    }

    double max() const { return uncongested.empty() ? 0.0 : *std::max_element(uncongested.begin(), uncongested.end()); }
};

// Eight ports at line rate with one frame size. A steady phase keeps one frame
// in 16, so that the outputs run at half their line rate and every stage up to
// the lookup carries the full rate. A burst of kept frames follows on every
// port, as long as the buffer and the monitor queue hold it without reaching
// the reserves, to load the copy engine and the merge with the full rate.
void line_rate(Bench& bench, int length, int burst_frames) {
    current_case = "line_rate_" + std::to_string(length);
    RateFlows* found = rate_flows(bench);
    if (!found)
        return;
    RateFlows& flows = *found;
    Checkpoint start = checkpoint(bench);
    size_t first = bench.sent.size();
    Recorder recorder(bench);

    Traffic steady, burst;
    steady.lengths = burst.lengths = {length};
    burst.flows = kept_flows(flows);
    for (size_t i = 0; i < 15 * burst.flows.size(); i++)
        steady.flows.push_back(&flows.drop[i % flows.drop.size()]);
    steady.flows.insert(steady.flows.end(), burst.flows.begin(), burst.flows.end());
    recorder.watch_lookups(steady.flows);

    double frame_ns = (length + 20) * 8.0;
    int steady_frames = int(8000000.0 / frame_ns);
    for (int n = 0; n < taps; n++) {
        offer(bench, n, steady_frames, steady);
        offer(bench, n, burst_frames, burst);
    }
    settle(bench);
    Counters delta = check_counters(bench, start, Allow());

    std::array<std::vector<std::shared_ptr<Sent>>, taps> all, good, kept;
    size_t offered = 0;
    for (size_t i = first; i < bench.sent.size(); i++) {
        const auto& frame = bench.sent[i];
        offered++;
        all[size_t(frame->port)].push_back(frame);
        if (frame->reason != Reason::good)
            continue;
        good[size_t(frame->port)].push_back(frame);
        if (!frame->alternatives.empty() && frame->alternatives[0].monitor)
            kept[size_t(frame->port)].push_back(frame);
    }
    uint64_t window_from = all[0][150]->sfd_ps, window_to = UINT64_MAX, burst_end = 0;
    for (int n = 0; n < taps; n++) {
        window_to = std::min(window_to, all[size_t(n)][size_t(steady_frames)]->sfd_ps);
        burst_end = std::max(burst_end, all[size_t(n)].back()->end_ps);
    }
    uint64_t burst_from = window_to;
    double window_s = double(window_to - window_from) * 1e-12, burst_s = double(burst_end - burst_from) * 1e-12;

    // accepted
    size_t good_count = 0, taken = 0;
    for (int n = 0; n < taps; n++)
        good_count += good[size_t(n)].size();
    expect(bench, "accepted",
           good_count == offered && port_sum(delta, 0) == offered && port_sum(delta, 6) == offered &&
               port_sum(delta, 4) + port_sum(delta, 5) == 0,
           "%zu frames offered, %u committed, %u released from the ingress FIFOs, %u overflow and %u header drops",
           offered, port_sum(delta, 0), port_sum(delta, 6), port_sum(delta, 4), port_sum(delta, 5));

    // the allowance from the last FCS byte through the lookup is 512.0 + 35.3 +
    // 94.1 + 701.2 ns (Release delay)
    const double lookup_allowance_ns = 1342.6;
    double take_max = 0.0, take_min = 1e9;
    size_t window_frames = 0, window_takes = 0, misplaced = 0;
    for (int n = 0; n < taps; n++) {
        const auto& takes = recorder.takes[size_t(n)];
        taken += takes.size();
        for (size_t k = 0; k < std::min(takes.size(), good[size_t(n)].size()); k++) {
            const Sent& frame = *good[size_t(n)][k];
            double lag = (double(takes[k]) - double(frame.end_ps)) * 1e-3;
            misplaced += lag < 0.0;
            take_max = std::max(take_max, lag), take_min = std::min(take_min, lag);
            window_frames += frame.sfd_ps >= window_from && frame.sfd_ps < window_to;
            window_takes += takes[k] >= window_from && takes[k] < window_to;
        }
    }
    expect(bench, "looked_up",
           taken == good_count && delta.lookup[0] == good_count && misplaced == 0 && take_max <= lookup_allowance_ns,
           "%zu headers taken and %u lookups for %zu frames, taken %.0f to %.0f ns after the last byte (bar %.1f ns)",
           taken, delta.lookup[0], good_count, take_min, take_max, lookup_allowance_ns);

    // the budget adds the sweep's 1.05 M words, the host's 0.13 M words and 0.26 M
    // deselected turnaround cycles a second to the lookups
    const double other_terms = 1.44e6 / 150e6;
    Recorder::Load sram = recorder.sram_load(window_from, window_to);
    double demand = sram.lookup + other_terms;
    double takes_rate = double(window_takes) / window_s;
    expect(bench, "sram_load", sram.lookup >= 0.0 && demand <= 0.70,
           "lookups take %.2f %% of the SRAM cycles, %.2f words for each header taken, %.2f %% with the budget's "
           "other terms (bar 70 %%)",
           sram.lookup * 100.0, sram.lookup_per_s / std::max(takes_rate, 1.0), demand * 100.0);
    expect(bench, "sweep", sram.other_per_s >= 1048576.0,
           "the table sweep took %.2f M words/s beside the lookups, a whole sweep in %.0f ms (bar 1,000 ms, "
           "estimated 19.6 ms in the specification)",
           sram.other_per_s * 1e-6, 1048576.0 / std::max(sram.other_per_s, 1.0) * 1e3);

    // stamped and copied
    size_t kept_count = 0, described = 0, length_errors = 0;
    double offset_low = 1e9, offset_high = -1e9, candidate_max = 0.0, copy_min = 1e9, copy_max = 0.0;
    const Sent* lowest = nullptr;
    const Sent* highest = nullptr;
    double merge_margin_ns = 10 * core_cycle_ns, due_ns = recorder.delay * 8.0;
    size_t burst_descriptors = 0;
    for (int n = 0; n < taps; n++) {
        const auto& descriptors = recorder.descriptors[size_t(n)];
        kept_count += kept[size_t(n)].size();
        described += descriptors.size();
        for (size_t k = 0; k < std::min(descriptors.size(), kept[size_t(n)].size()); k++) {
            const Sent& frame = *kept[size_t(n)][k];
            const Outputs& out = frame.alternatives[0];
            int stored = out.cut ? int(out.monitor_bytes.size()) - 4 : int(frame.bytes.size());
            length_errors += descriptors[k].length != stored;
            double offset = recorder.stamp_offset(descriptors[k].stamp, frame.sfd_ps);
            if (offset < offset_low)
                offset_low = offset, lowest = &frame;
            if (offset > offset_high)
                offset_high = offset, highest = &frame;
            candidate_max = std::max(candidate_max, (double(descriptors[k].ps) - double(frame.sfd_ps)) * 1e-3);
            double copy = (double(descriptors[k].ps) - double(frame.end_ps)) * 1e-3;
            copy_min = std::min(copy_min, copy), copy_max = std::max(copy_max, copy);
            burst_descriptors += frame.sfd_ps >= burst_from;
        }
    }
    double spread = offset_high - offset_low;
    expect(bench, "stamped", described == kept_count && length_errors == 0 && lowest && spread < 3.0,
           "%zu descriptors for %zu kept frames, %zu with a wrong length, stamps spread over %.2f counts against the "
           "SFDs (bar 3), from frame %d (port %d, SFD at %.3f us) to frame %d (port %d, SFD at %.3f us)",
           described, kept_count, length_errors, spread, lowest ? lowest->id : -1, lowest ? lowest->port : -1,
           lowest ? lowest->sfd_ps * 1e-6 : 0.0, highest ? highest->id : -1, highest ? highest->port : -1,
           highest ? highest->sfd_ps * 1e-6 : 0.0);
    expect(bench, "copied", port_sum(delta, 8) == 0 && candidate_max + merge_margin_ns <= due_ns,
           "%u congestion drops, descriptor at most %.0f ns after the SFD, %.1f ns with the merge's 10 cycles (bar "
           "%.0f ns)",
           port_sum(delta, 8), candidate_max, candidate_max + merge_margin_ns, due_ns);

    int32_t lag_max = 0;
    size_t late = 0, burst_releases = 0;
    uint64_t release_from = burst_from + uint64_t(due_ns * 1e3), release_to = burst_end + uint64_t(due_ns * 1e3);
    for (const auto& release : recorder.releases) {
        lag_max = std::max(lag_max, release.lag);
        late += release.late;
        burst_releases += release.ps >= release_from && release.ps < release_to;
    }
    expect(bench, "merged",
           recorder.unmatched == 0 && late == 0 && delta.merge[1] == 0 && recorder.releases.size() == kept_count &&
               lag_max <= merge_lag_bar,
           "%zu releases for %zu kept frames, %zu late, %llu unmatched, at most %d counts past due (bar %d)",
           recorder.releases.size(), kept_count, late, (unsigned long long)recorder.unmatched, lag_max, merge_lag_bar);

    double frames_rate = double(window_frames) / window_s * 1e-6;
    double burst_rate = double(8 * burst_frames) / burst_s * 1e-6;
    double copy_rate = double(burst_descriptors) / burst_s * 1e-6;
    double release_rate = double(burst_releases) / burst_s * 1e-6;
    note("%d-byte frames on 8 ports, steady %.0f us: %.2f M frames/s in, %.2f M headers/s taken %.0f-%.0f ns after "
         "the last byte, SRAM %.2f %% lookups (%.2f %% with the budget's other terms) and %.2f %% sweep (a whole "
         "table in %.0f ms)",
         length, window_s * 1e6, frames_rate, takes_rate * 1e-6, take_min, take_max, sram.lookup * 100.0,
         demand * 100.0, sram.other * 100.0, 1048576.0 / std::max(sram.other_per_s, 1.0) * 1e3);
    note("burst of %d kept frames: %.2f M/s in, %.2f M descriptors/s %.0f-%.0f ns after the last byte, merge "
         "%.2f M releases/s (%.1f %% of one decision per 5 cycles) at most %d counts past due, stamps within %.2f "
         "counts",
         8 * burst_frames, burst_rate, copy_rate, copy_min, copy_max, release_rate,
         release_rate * 1e6 / merge_decisions_per_s * 100.0, lag_max, spread);
}

// the backlogged share of one output's wire time, in TXC edges
struct Backlog {
    size_t frames = 0, long_gaps = 0;
    uint64_t sent = 0, elapsed = 0;

    Backlog(const std::vector<Departure>& departures, const std::vector<Recorder::Release>& releases) {
        for (size_t i = 1; i < std::min(departures.size(), releases.size()); i++) {
            // the frame was released before the one ahead of it ended, with
            // time to spare for its copy into the egress FIFO
            if (releases[i].ps + 2 * us > departures[i - 1].end_ps)
                continue;
            uint64_t edges = departures[i].edges - departures[i - 1].edges;
            frames++;
            sent += departures[i].bytes + 20;
            elapsed += edges;
            long_gaps += edges > departures[i].bytes + 20;
        }
    }
    double fraction() const { return elapsed ? double(sent) / double(elapsed) : 0.0; }
};

// Quarantined frames on all eight ports at line rate keep both outputs
// backlogged. Congestion drops are expected and counted.
void output_rate(Bench& bench) {
    current_case = "output_rate";
    RateFlows* found = rate_flows(bench);
    if (!found)
        return;
    RateFlows& flows = *found;
    for (int length : {min_frame, max_frame}) {
        Checkpoint start = checkpoint(bench);
        Recorder recorder(bench);
        Departures monitor(bench.monitor_sink, bench.monitor), capture(bench.capture_sink, bench.capture);
        Traffic traffic;
        traffic.lengths = {length};
        for (const Flow& flow : flows.quarantine)
            traffic.flows.push_back(&flow);

        int window = bench.loss_window(0xFF, bench.now(), UINT64_MAX);
        int frames = length == min_frame ? 450 : 12;
        for (int n = 0; n < taps; n++)
            offer(bench, n, frames, traffic);
        settle(bench);
        bench.close_window(window, bench.now());

        Allow allow;
        allow.losses = true;
        allow.congestion = 0xFF;
        Counters delta = check_counters(bench, start, allow);
        int lost = bench.monitor.lost - start.monitor_lost;
        if (uint32_t(lost) != port_sum(delta, 8))
            fail(bench, "%d frames went missing but %u were counted as congestion drops", lost, port_sum(delta, 8));

        size_t enough = length == min_frame ? 1000 : 60;
        Backlog monitored(monitor.list, recorder.output(false)), captured(capture.list, recorder.output(true));
        std::string name = std::to_string(length);
        expect(bench, ("monitor_" + name).c_str(), monitored.frames >= enough && monitored.long_gaps == 0,
               "monitor: %zu backlogged %d-byte frames at %.4f %% of line rate, %zu gaps above 12 bytes (bar 100 %%, "
               "at least %zu frames)",
               monitored.frames, length, monitored.fraction() * 100.0, monitored.long_gaps, enough);
        expect(bench, ("capture_" + name).c_str(), captured.frames >= enough && captured.long_gaps == 0,
               "capture: %zu backlogged %d-byte frames at %.4f %% of line rate, %zu gaps above 12 bytes (bar 100 %%, "
               "at least %zu frames)",
               captured.frames, length, captured.fraction() * 100.0, captured.long_gaps, enough);
        note("%d-byte frames backlogged: monitor %.4f %% of 1 Gb/s over %zu frames, capture %.4f %% over %zu, %u "
             "congestion drops",
             length, monitored.fraction() * 100.0, monitored.frames, captured.fraction() * 100.0, captured.frames,
             port_sum(delta, 8));
    }
}

void report_latency(Bench& bench, const Latency& monitor, const Latency& capture, size_t enough, int pairs) {
    std::vector<double> all = monitor.uncongested;
    all.insert(all.end(), capture.uncongested.begin(), capture.uncongested.end());
    double worst = std::max(monitor.max(), capture.max());
    expect(bench, "uncongested", all.size() >= enough && worst <= 50.0,
           "%zu uncongested frames on the monitor and %zu on the capture port, the slowest %.2f us (bar 50 us, at "
           "least %zu frames)",
           monitor.uncongested.size(), capture.uncongested.size(), worst, enough);
    if (pairs)
        expect(bench, "worst_case", monitor.worst_pairs + capture.worst_pairs >= pairs,
               "%d longest frames measured one longest frame behind (at least %d)",
               monitor.worst_pairs + capture.worst_pairs, pairs);
    note("uncongested latency over %zu frames: median %.2f us, 99th percentile %.2f us, maximum %.2f us (monitor "
         "%.2f, capture %.2f)",
         all.size(), percentile(all, 0.5), percentile(all, 0.99), worst, monitor.max(), capture.max());
    note("longest frame one behind a longest frame: %d frames, at most %.2f us; %d congested frames, at most %.2f us",
         monitor.worst_pairs + capture.worst_pairs, std::max(monitor.worst_pair_max, capture.worst_pair_max),
         monitor.congested + capture.congested, std::max(monitor.congested_max, capture.congested_max));
}

Traffic mixed(const RateFlows& flows) {
    Traffic traffic;
    traffic.lengths = {64, 64, 64, 64, 64, 64, 65, 80, 100, 128, 200, 256, 512, 1024, 1518, 1536};
    for (int i = 0; i < 3; i++)
        for (const Flow& flow : flows.drop)
            traffic.flows.push_back(&flow);
    for (const Flow* flow : {&flows.mirror[0], &flows.mirror[1], &flows.quarantine[0], &flows.miss[0]})
        traffic.flows.push_back(flow);
    traffic.min_gap = 12;
    traffic.max_gap = 2100;
    return traffic;
}

// Rounds of mixed traffic at about half of the monitor's line rate, each
// followed by two longest frames on two ports with SFDs within a clock period,
// which is the worst uncongested case of the specification.
void latency(Bench& bench) {
    current_case = "latency";
    RateFlows* found = rate_flows(bench);
    if (!found)
        return;
    RateFlows& flows = *found;
    Checkpoint start = checkpoint(bench);
    Recorder recorder(bench);
    Departures monitor(bench.monitor_sink, bench.monitor), capture(bench.capture_sink, bench.capture);
    Traffic traffic = mixed(flows);

    const int rounds = 100;
    for (int round = 0; round < rounds; round++) {
        uint64_t begin = bench.now();
        int first_port = int(bench.random() % taps);
        int second_port = (first_port + 1 + int(bench.random() % (taps - 1))) % taps;
        for (int n = 0; n < taps; n++) {
            std::shared_ptr<Sent> last;
            uint64_t wire = 0;
            while (wire < 60 * us) {
                Traffic one = traffic;
                one.min_gap = one.max_gap = traffic.min_gap + int(bench.random() % uint64_t(traffic.max_gap));
                last = offer(bench, n, 1, one).front();
                wire += (last->bytes.size() + 8 + size_t(one.min_gap)) * 8 * ns;
            }
            bench.tap[size_t(n)]->gate = nullptr;
            if (n != first_port && n != second_port)
                continue;
            const Flow& flow = round % 2 ? flows.quarantine[1] : flows.mirror[2];
            bench.send(n, build_frame(flow, max_frame, next_serial(), bench.random), 12, -1, "latency pair");
            uint64_t open = begin + 75 * us;
            bench.tap[size_t(n)]->gate = [&bench, last, open] { return last->start_ps == 0 || bench.now() >= open; };
        }
        bench.run_until(begin + 110 * us);
    }
    for (auto& source : bench.tap)
        source->gate = nullptr;
    settle(bench);
    check_counters(bench, start, Allow());

    Latency on_monitor, on_capture;
    on_monitor.add(bench, "monitor", monitor.list, recorder.output(false));
    on_capture.add(bench, "capture", capture.list, recorder.output(true));
    report_latency(bench, on_monitor, on_capture, 800, rounds / 2);
}

// A tap clock stops in the middle of a frame and returns 100 us later, while
// the other ports carry mixed traffic.
void silent_port(Bench& bench) {
    current_case = "silent_port";
    RateFlows* found = rate_flows(bench);
    if (!found)
        return;
    RateFlows& flows = *found;
    Checkpoint start = checkpoint(bench);
    Recorder recorder(bench);
    Departures monitor(bench.monitor_sink, bench.monitor), capture(bench.capture_sink, bench.capture);
    Traffic traffic = mixed(flows);
    const int silent = 5;
    const uint32_t present = 1u << (4 + silent);

    for (int n = 0; n < taps; n++)
        offer(bench, n, 40, traffic);
    RgmiiSource& port = *bench.tap[silent];
    bench.run_for(60 * us);
    bench.wait_for([&] { return port.ctl; }, 100 * us);
    bench.run_for(150 * ns);
    uint64_t stopped = bench.now();
    port.clock.stop();
    int window = bench.loss_window(1u << silent, stopped, UINT64_MAX);

    bench.run_for(20 * us);
    uint32_t status_silent = bench.read(reg::status);
    bench.run_until(stopped + 100 * us);
    uint64_t resumed = bench.now();
    port.clock.resume(resumed);
    bench.close_window(window, resumed + 5 * us);
    bench.run_for(20 * us);
    uint32_t status_back = bench.read(reg::status);
    settle(bench);
    Allow allow;
    allow.loose_ports = 1u << silent;
    check_counters(bench, start, allow);

    // The LED follows the STATUS bits one core cycle later, so its edge bounds
    // the time at which STATUS flagged the clock.
    uint64_t flagged = 0, cleared = 0;
    for (const auto& [ps, lit] : recorder.led) {
        if (lit && ps >= stopped && !flagged)
            flagged = ps;
        if (!lit && ps >= resumed && !cleared)
            cleared = ps;
    }
    double flag_us = flagged ? double(flagged - stopped) * 1e-6 : -1.0;
    expect(bench, "flagged", flagged && flag_us <= 1.0 && !(status_silent & present) && (status_back & present),
           "clock %d missing flagged %.2f us after it stopped (bar 1 us), STATUS %04X while silent and %04X after",
           silent, flag_us, status_silent & 0xFFFF, status_back & 0xFFFF);

    // A silent port never holds back the other ports' frames, so they leave the
    // merge as promptly as with every port running.
    int32_t lag_max = 0;
    size_t passed = 0;
    for (const auto& release : recorder.releases)
        if (release.port != silent && release.ps >= stopped && release.ps <= resumed) {
            passed++;
            lag_max = std::max(lag_max, release.lag);
        }
    double lag_us = lag_max * 8e-3;
    expect(bench, "passed", recorder.unmatched == 0 && passed > 0 && lag_max <= merge_lag_bar,
           "%zu frames of other ports released while port %d was silent, at most %d counts past due (bar %d, and "
           "20 us in the requirements)",
           passed, silent, lag_max, merge_lag_bar);
    note("clock of port %d stopped for %.0f us: flagged after %.2f us, back %.2f us after it returned, %zu frames of "
         "other ports released meanwhile at most %d counts (%.3f us) past due",
         silent, double(resumed - stopped) * 1e-6, flag_us, cleared ? double(cleared - resumed) * 1e-6 : -1.0, passed,
         lag_max, lag_us);

    Latency on_monitor, on_capture;
    on_monitor.add(bench, "monitor", monitor.list, recorder.output(false));
    on_capture.add(bench, "capture", capture.list, recorder.output(true));
    report_latency(bench, on_monitor, on_capture, 40, 0);
}

}

// The bursts stay below the admission thresholds of 1,816 monitor entries and
// 2,104 cells while the monitor drains them.
std::vector<Scenario> rate_scenarios() {
    return {
        {"line_rate_64", false, [](Bench& bench) { line_rate(bench, 64, 200); }},
        {"line_rate_65", false, [](Bench& bench) { line_rate(bench, 65, 120); }},
        {"output_rate", false, output_rate},
        {"latency", false, latency},
        {"silent_port", false, silent_port},
    };
}

}
