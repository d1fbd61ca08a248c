#include "bench.h"

#include "Vtap_top.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdio>
#include <cstring>

namespace tb {

Counters Counters::operator-(const Counters& base) const {
    Counters out = *this;
    for (int n = 0; n < taps; n++)
        for (int k = 0; k < 9; k++)
            out.port[n][k] -= base.port[n][k];
    for (size_t k = 0; k < lookup.size(); k++)
        out.lookup[k] -= base.lookup[k];
    for (size_t k = 0; k < buffer.size(); k++)
        out.buffer[k] -= base.buffer[k];
    for (size_t k = 0; k < merge.size(); k++)
        out.merge[k] -= base.merge[k];
    for (int s = 0; s < 2; s++)
        for (int k = 0; k < 8; k++)
            out.egress[s][k] -= base.egress[s][k];
    for (int u = 0; u < 15; u++) {
        out.corrected[u] -= base.corrected[u];
        out.uncorrectable[u] -= base.uncorrectable[u];
        out.voter[u] -= base.voter[u];
    }
    return out;
}

Bench::Bench(const Options& options)
    : options(options),
      random(options.seed),
      context(new VerilatedContext),
      reference(random, false, 1234.0, 3.0),
      spi(uint64_t(500000.0 / options.spi_mhz)),
      sram(random) {
    context->randSeed(int(options.seed));
    if (options.random_state)
        context->randReset(2);
    // a $stop fails the scenario under way instead of aborting the run
    context->fatalOnError(false);
    top.reset(new Vtap_top(context.get(), "TOP"));

    for (int n = 0; n < taps; n++) {
        double ppm = (double(random() % 2001) / 10.0) - 100.0;
        tap.emplace_back(new RgmiiSource(random, options.drift, ppm));
        tap.back()->on_sfd = [this](const std::shared_ptr<Sent>& frame) { register_frame(frame); };
    }
    for (int s = 0; s < 2; s++)
        egress_rx.emplace_back(new RgmiiSource(random, options.drift, (double(random() % 2001) / 10.0) - 100.0));

    monitor_sink.on_frame = [this](const Observed& frame) {
        last_output_ps = now();
        monitor.observe(frame);
    };
    capture_sink.on_frame = [this](const Observed& frame) {
        last_output_ps = now();
        capture.observe(frame);
    };

    top->synth_lock = 1;
    top->ref_10m = 0;
    top->spi_cs_n = 1;
    top->spi_sck = 0;
    top->spi_mosi = 0;
    top->tap_rxc = 0;
    top->tap_rxd = 0xDDDDDDDD;
    top->tap_rx_ctl = 0;
    top->mon_rxc = top->cap_rxc = 0;
    top->mon_rxd = top->cap_rxd = 0xD;
    top->mon_rx_ctl = top->cap_rx_ctl = 0;
    top->mdio = 1;
    top->sram_dq = 0;
    ten_mhz_next = 2000;
    context->time(0);
    top->eval();
}

Bench::~Bench() { top->final(); }

uint64_t Bench::now() const { return context->time(); }

void Bench::settle_bus() {
    uint64_t bus = sram.bus(top->sram_dq__out, top->sram_dq__en);
    if (bus != top->sram_dq) {
        top->sram_dq = bus;
        top->eval();
        evaluations++;
    }
}

void Bench::step() {
    // the scheduler cannot go on after a $stop, so nothing more is evaluated
    if (stopped)
        return;
    uint64_t t = UINT64_MAX;
    auto consider = [&t](uint64_t time) {
        if (time < t)
            t = time;
    };
    consider(reference.next_ps());
    consider(ten_mhz_next);
    for (auto& source : tap)
        if (!source->clock.stopped())
            consider(source->clock.next_ps());
    for (auto& source : egress_rx)
        if (!source->clock.stopped())
            consider(source->clock.next_ps());
    consider(spi.next_ps());
    consider(sram.next_ps());
    if (!timers.empty())
        consider(timers.begin()->first);
    if (top->eventsPending())
        consider(top->nextTimeSlot());
    if (t < now())
        t = now();
    context->time(t);

    if (reference.next_ps() == t) {
        reference.toggle();
        top->ref_clk = reference.level();
    }
    if (ten_mhz_next == t) {
        ten_mhz = !ten_mhz;
        top->ref_10m = ten_mhz;
        ten_mhz_next += 50000;
    }
    for (int n = 0; n < taps; n++) {
        RgmiiSource& source = *tap[size_t(n)];
        if (source.clock.stopped() || source.clock.next_ps() != t)
            continue;
        source.edge();
        top->tap_rxc = uint8_t((top->tap_rxc & ~(1u << n)) | (uint32_t(source.clock.level()) << n));
        top->tap_rxd = (top->tap_rxd & ~(0xFu << (4 * n))) | (uint32_t(source.rxd) << (4 * n));
        top->tap_rx_ctl = uint8_t((top->tap_rx_ctl & ~(1u << n)) | (uint32_t(source.ctl) << n));
    }
    for (int s = 0; s < 2; s++) {
        RgmiiSource& source = *egress_rx[size_t(s)];
        if (source.clock.stopped() || source.clock.next_ps() != t)
            continue;
        source.edge();
        if (s == 0) {
            top->mon_rxc = source.clock.level();
            top->mon_rxd = source.rxd;
            top->mon_rx_ctl = source.ctl;
        } else {
            top->cap_rxc = source.clock.level();
            top->cap_rxd = source.rxd;
            top->cap_rx_ctl = source.ctl;
        }
    }
    if (spi.next_ps() == t) {
        spi.event(t, top->spi_miso);
        top->spi_sck = spi.sck;
        top->spi_cs_n = spi.cs_n;
        top->spi_mosi = spi.mosi;
    }
    if (sram.next_ps() == t)
        sram.event(t);
    top->sram_dq = sram.bus(top->sram_dq__out, top->sram_dq__en);
    top->mdio = top->mdio__en ? top->mdio__out : 1;

    while (!timers.empty() && timers.begin()->first <= t) {
        auto action = timers.begin()->second;
        timers.erase(timers.begin());
        action();
    }

    top->eval();
    evaluations++;
    if (context->gotFinish() && !stopped) {
        char text[120];
        std::snprintf(text, sizeof text, "an assertion in the design stopped the simulation at %.3f us", t * 1e-6);
        failures.push_back(text);
        stopped = fatal = true;
    }

    bool sram_clock = top->sram_clk;
    if (sram_clock && !last_sram_clock)
        sram.rising_edge(last_pins, t);
    last_sram_clock = sram_clock;
    settle_bus();
    last_pins.ce_n = top->sram_ce_n;
    last_pins.we_n = top->sram_we_n;
    last_pins.adv_ld_n = top->sram_adv_ld_n;
    last_pins.address = top->sram_a;
    last_pins.dq_out = top->sram_dq__out;
    last_pins.dq_enable = top->sram_dq__en;

    if (watcher)
        watcher();

    if (top->mon_txc != last_mon_txc) {
        last_mon_txc = top->mon_txc;
        monitor_sink.sample(top->mon_txc, top->mon_txd, top->mon_tx_ctl, t);
    }
    if (top->cap_txc != last_cap_txc) {
        last_cap_txc = top->cap_txc;
        capture_sink.sample(top->cap_txc, top->cap_txd, top->cap_tx_ctl, t);
    }
}

void Bench::run_until(uint64_t time_ps) {
    while (now() < time_ps && !stopped) {
        if (timers.empty() || timers.begin()->first > time_ps)
            timers.emplace(time_ps, [] {});
        step();
    }
}

bool Bench::wait_for(const std::function<bool()>& done, uint64_t timeout_ps) {
    uint64_t limit = now() + timeout_ps;
    while (!done()) {
        if (now() >= limit || stopped)
            return false;
        step();
    }
    return true;
}

void Bench::at(uint64_t time_ps, std::function<void()> action) { timers.emplace(time_ps, std::move(action)); }

void Bench::write_async(uint16_t address, const std::vector<uint32_t>& words, std::function<void(uint64_t)> done) {
    SpiMaster::Transaction transaction;
    transaction.mosi = spi_write_bytes(address, words);
    transaction.done = [done](const Bytes&, uint64_t end_ps) {
        if (done)
            done(end_ps);
    };
    spi.submit(transaction, now());
}

void Bench::write(uint16_t address, const std::vector<uint32_t>& words) {
    bool finished = false;
    write_async(address, words, [&finished](uint64_t) { finished = true; });
    if (!wait_for([&finished] { return finished; }, 10 * us * (1 + words.size())) && !stopped)
        failures.push_back("SPI write did not finish");
}

std::vector<uint32_t> Bench::read(uint16_t address, int count) {
    bool finished = false;
    Bytes miso;
    SpiMaster::Transaction transaction;
    transaction.mosi = spi_read_bytes(address, count);
    transaction.done = [&](const Bytes& data, uint64_t) {
        miso = data;
        finished = true;
    };
    spi.submit(transaction, now());
    if (!wait_for([&finished] { return finished; }, 10 * us * (1 + uint64_t(count)))) {
        if (!stopped)
            failures.push_back("SPI read did not finish");
        return std::vector<uint32_t>(size_t(count), 0);
    }
    return spi_read_words(miso, count);
}

Counters Bench::counters() {
    Counters out;
    for (int n = 0; n < taps; n++) {
        auto words = read(uint16_t(reg::port_counter + 16 * n), 9);
        std::copy(words.begin(), words.end(), out.port[size_t(n)].begin());
    }
    auto copy = [this](uint16_t address, uint32_t* to, int count) {
        auto words = read(address, count);
        std::copy(words.begin(), words.end(), to);
    };
    copy(reg::lookup_counter, out.lookup.data(), 9);
    copy(reg::buffer_counter, out.buffer.data(), 16);
    copy(reg::merge_counter, out.merge.data(), 4);
    copy(reg::egress_counter, out.egress[0].data(), 8);
    copy(reg::egress_counter + 8, out.egress[1].data(), 8);
    auto ecc = read(reg::ecc_corrected, 30);
    for (int u = 0; u < 15; u++) {
        out.corrected[size_t(u)] = ecc[size_t(2 * u)];
        out.uncorrectable[size_t(u)] = ecc[size_t(2 * u + 1)];
    }
    copy(reg::voter_errors, out.voter.data(), 15);
    out.flags = read(reg::flags);
    cache = out;
    cache_sent = sent.size();
    cache_flips = flips;
    return out;
}

Counters Bench::cached_counters() {
    if (cache_sent == sent.size() && cache_flips == flips)
        return cache;
    return counters();
}

void Bench::set_config(const Config& next) {
    write(reg::release_delay, {next.release_delay});
    write(reg::default_action, {uint32_t(next.default_action), uint32_t(next.error_action)});
    std::vector<uint32_t> lengths(next.trunc_length.begin(), next.trunc_length.end());
    write(reg::trunc_length, lengths);
    config = next;
}

bool Bench::write_entry(uint32_t index, uint64_t data) {
    write(reg::table_index, {index, uint32_t(data), uint32_t(data >> 32), 1});
    bool idle = wait_for([this] { return (read(reg::table_command) & 1) == 0; }, 200 * us);
    if (!idle) {
        failures.push_back("table write stayed busy");
        return false;
    }
    image.data[index] = data;
    image.uncorrectable.erase(index);
    table_writes++;

    flowhash::Code code = flowhash::secded_encode(data);
    for (int half = 0; half < 2; half++) {
        uint64_t word = sram.memory[flowhash::sram_address(index, half)];
        if (word != flowhash::sram_word(code, half)) {
            char text[160];
            std::snprintf(text, sizeof text, "table entry %05X half %d: SRAM holds %09llX, expected %09llX", index,
                          half, (unsigned long long)word, (unsigned long long)flowhash::sram_word(code, half));
            failures.push_back(text);
            return false;
        }
    }
    return true;
}

bool Bench::read_entry(uint32_t index, uint64_t& data, bool& uncorrectable) {
    write(reg::table_index, {index});
    write(reg::table_command, {2});
    uint32_t command = 0;
    bool idle = wait_for(
        [&] {
            command = read(reg::table_command);
            return (command & 1) == 0;
        },
        200 * us);
    auto words = read(reg::table_data_low, 2);
    data = uint64_t(words[0]) | (uint64_t(words[1]) << 32);
    uncorrectable = (command >> 1) & 1;
    return idle;
}

bool Bench::install(const Flow& flow, int action) {
    std::vector<flowhash::TableWrite> writes;
    if (!host_table.insert(flow.hash, action, writes))
        return false;
    bool ok = true;
    for (const auto& entry : writes)
        ok &= write_entry(entry.index, entry.data);
    return ok;
}

std::shared_ptr<Sent> Bench::send(int port, const Bytes& bytes, int gap, int error_byte, const std::string& note) {
    auto frame = std::make_shared<Sent>();
    frame->id = next_id++;
    frame->port = port;
    frame->bytes = bytes;
    frame->rx_error = error_byte >= 0;
    frame->note = note;
    sent.push_back(frame);
    WireFrame wire;
    wire.frame = frame;
    wire.error_byte = error_byte;
    wire.gap = gap;
    tap[size_t(port)]->send(wire);
    return frame;
}

bool Bench::ports_idle() const {
    for (const auto& source : tap)
        if (!source->idle())
            return false;
    return true;
}

bool Bench::in_window(const Sent& frame, const Window& window) const {
    if (!((window.ports >> frame.port) & 1))
        return false;
    uint64_t end = frame.end_ps ? frame.end_ps : frame.start_ps + (frame.bytes.size() + 8) * 8 * ns;
    return frame.start_ps <= window.to && end >= window.from;
}

void Bench::apply_window(const Window& window) {
    for (auto& frame : sent) {
        if (frame->start_ps == 0 && frame->sfd_ps == 0)
            continue;
        bool quarantined = frame->verdict.action == flowhash::action_quarantine;
        if (in_window(*frame, window) && !window.error_verdict && !(window.spare_quarantine && quarantined))
            frame->losable = true;
    }
}

int Bench::loss_window(uint32_t ports, uint64_t from_ps, uint64_t to_ps, bool spare_quarantine) {
    windows.push_back({ports, from_ps, to_ps, false, spare_quarantine});
    apply_window(windows.back());
    return int(windows.size()) - 1;
}

void Bench::close_window(int window, uint64_t to_ps) {
    windows[size_t(window)].to = to_ps;
    apply_window(windows[size_t(window)]);
}

int Bench::error_verdict_window(uint64_t from_ps, uint64_t to_ps) {
    windows.push_back({0xFF, from_ps, to_ps, true, false});
    return int(windows.size()) - 1;
}

void Bench::register_frame(const std::shared_ptr<Sent>& frame) {
    frame->sequence = sequence[size_t(frame->port)]++;
    frame->reason = classify(frame->bytes, frame->rx_error);
    auto& reasons = expected.reason[size_t(frame->port)];
    reasons[size_t(frame->reason)]++;
    if (frame->reason == Reason::length && !fcs_ok(frame->bytes))
        expected.ambiguous[size_t(frame->port)]++;
    if (frame->reason != Reason::good)
        return;

    frame->verdict = verdict_for(image, config, *frame);
    if (frame->verdict.header_drop) {
        expected.header_drops[size_t(frame->port)]++;
        expected.uncorrectable[size_t(frame->port)]++;
        frame->alternatives = {Outputs()};
        return;
    }
    expected.lookups++;
    expected.misses += frame->verdict.miss;
    if (frame->id == options.flip_verdict_of) {
        frame->verdict.action = frame->verdict.action == flowhash::action_drop ? flowhash::action_mirror
                                                                               : flowhash::action_drop;
        frame->note = "verdict changed on purpose";
    }
    frame->alternatives = {outputs_for(frame->bytes, frame->verdict.action, config)};
    for (const Window& window : windows) {
        if (!in_window(*frame, window))
            continue;
        if (window.error_verdict)
            frame->alternatives.push_back(outputs_for(frame->bytes, config.error_action, config));
        else if (!(window.spare_quarantine && frame->verdict.action == flowhash::action_quarantine))
            frame->losable = true;
    }
    const Outputs& primary = frame->alternatives.front();
    expected.monitor += primary.monitor;
    expected.capture += primary.capture;
    expected.cut += primary.cut;
    monitor.expect(frame);
    capture.expect(frame);
}

void Bench::drain(uint64_t quiet_ps) {
    if (!wait_for([this] { return ports_idle(); }, 100000 * us) && !stopped)
        failures.push_back("tap ports never went idle");
    if (quiet_ps == 0)
        quiet_ps = uint64_t(config.release_delay) * 8 * ns + 60 * us;
    uint64_t idle_since = now();
    wait_for(
        [&] {
            if (monitor.pending_count() == 0 && capture.pending_count() == 0)
                return true;
            uint64_t last = std::max(idle_since, last_output_ps);
            return monitor.waiting() == 0 && capture.waiting() == 0 && now() > last + quiet_ps;
        },
        quiet_ps * 20);
    run_for(2 * us);
}

void Bench::finish_checks() {
    monitor.finish();
    capture.finish();

    // capture order is the monitor order restricted to quarantined frames
    int last = -1;
    for (const auto& frame : monitor.order) {
        if (frame->capture_index < 0)
            continue;
        if (frame->capture_index < last) {
            char text[120];
            std::snprintf(text, sizeof text, "frame %d left the capture port out of monitor order", frame->id);
            failures.push_back(text);
        }
        last = std::max(last, frame->capture_index);
    }

    // a frame that left must match one outcome on both outputs together
    for (const auto& frame : sent) {
        if (frame->alternatives.size() < 2 || frame->losable)
            continue;
        bool on_monitor = frame->monitor_index >= 0, on_capture = frame->capture_index >= 0;
        bool fits = false;
        for (size_t i = 0; i < frame->alternatives.size(); i++) {
            const Outputs& out = frame->alternatives[i];
            bool monitor_fits = out.monitor == on_monitor &&
                                (!on_monitor || out.monitor_bytes == frame->alternatives[size_t(frame->monitor_alternative)].monitor_bytes);
            fits |= monitor_fits && out.capture == on_capture;
        }
        if (!fits) {
            char text[120];
            std::snprintf(text, sizeof text, "frame %d left on monitor %d and capture %d, which no outcome allows",
                          frame->id, on_monitor, on_capture);
            failures.push_back(text);
        }
    }

    for (auto* checker : {&monitor, &capture})
        for (const auto& message : checker->messages)
            failures.push_back(message);
    monitor.messages.clear();
    capture.messages.clear();
}

bool Bench::have_probe(const std::string& name) {
    if (probes.count(name))
        return true;
    size_t dot = name.rfind('.');
    const VerilatedScope* scope = context->scopeFind(name.substr(0, dot).c_str());
    const VerilatedVar* var = scope ? scope->varFind(name.substr(dot + 1).c_str()) : nullptr;
    if (!var)
        return false;
    probes[name] = var->datap();
    probe_bytes[name] = int(std::min<uint32_t>(var->entSize(), 4));
    return true;
}

uint32_t Bench::probe(const std::string& name) {
    if (!have_probe(name)) {
        failures.push_back("no probe " + name);
        return 0;
    }
    uint32_t value = 0;
    std::memcpy(&value, probes[name], size_t(probe_bytes[name]));
    return value;
}

}
