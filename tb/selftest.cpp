#include "frames.h"
#include "model.h"
#include "release_delay.h"
#include "rgmii.h"
#include "spi.h"
#include "zbt_sram.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <regex>
#include <sstream>

using namespace tb;

static int passed = 0, failed = 0;

static void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
        std::printf("PASS %s\n", what.c_str());
    } else {
        failed++;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// parser against the key built from the flow's own fields
static void key_cases(Random& random) {
    int mismatches = 0;
    for (int i = 0; i < 4000; i++) {
        Flow flow = random_flow(random);
        Bytes frame = build_frame(flow, flow.min_length() + int(random() % 64), uint32_t(i), random);
        flowhash::Key parsed = flowhash::parse_key(frame.data(), frame.size());
        if (parsed.bytes != flow.key().bytes && mismatches++ < 3)
            std::printf("  key mismatch: %s\n", hex(frame.data(), frame.size(), 64).c_str());
    }
    check(mismatches == 0, "parser matches the key record for 4000 random flows");

    Flow flow = random_flow(random);
    flow.layer = Layer::ipv4, flow.ethertype = 0x0800, flow.protocol = 17, flow.tags = 0, flow.ihl = 6;
    flow.fragment = 0x4000;
    flow.source_port = 0x1234, flow.destination_port = 0x5678;
    Bytes frame = build_frame(flow, 80, 1, random);
    flowhash::Key key = flowhash::parse_key(frame.data(), frame.size());
    check(key.bytes[50] == 0x12 && key.bytes[53] == 0x78, "IPv4 ports follow a header of IHL 6");
    flow.fragment = 0x2005;
    frame = build_frame(flow, 80, 1, random);
    key = flowhash::parse_key(frame.data(), frame.size());
    check(key.bytes[50] == 0 && key.bytes[53] == 0 && key.bytes[16] == 17, "no ports in a later IPv4 fragment");
    flow.layer = Layer::ipv6, flow.ethertype = 0x86DD, flow.protocol = 58, flow.tags = 2, flow.outer_tpid = 0x88A8;
    flow.outer_tci = 0xE00F;
    frame = build_frame(flow, 100, 1, random);
    key = flowhash::parse_key(frame.data(), frame.size());
    check(key.bytes[12] == 0x00 && key.bytes[13] == 0x0F && key.bytes[14] == 0x86 && key.bytes[16] == 58 &&
              key.bytes[50] == 0,
          "QinQ IPv6 ICMP: outer VID, inner EtherType, no ports");
}

static void model_cases(Random& random) {
    Config config;
    config.trunc_length[0] = 64;
    config.trunc_length[1] = 200;
    Flow flow = random_flow(random);
    Bytes frame = build_frame(flow, 100, 7, random);

    check(classify(frame, false) == Reason::good, "100-byte frame with a good FCS is good");
    check(classify(frame, true) == Reason::rx_error, "RX_ER makes the frame bad");
    Bytes broken = frame;
    broken[50] ^= 1;
    check(classify(broken, false) == Reason::fcs, "a flipped bit is an FCS error");
    check(classify(raw_frame(63, 1, random), false) == Reason::length, "63 bytes is a runt");
    check(classify(raw_frame(1537, 1, random), false) == Reason::length, "1537 bytes is a giant");
    check(classify(raw_frame(1536, 1, random), false) == Reason::good, "1536 bytes is legal");

    Outputs mirror = outputs_for(frame, 2, config);
    check(mirror.monitor && !mirror.capture && mirror.monitor_bytes == frame, "mirror leaves whole on the monitor");
    Outputs quarantine = outputs_for(frame, 3, config);
    check(quarantine.monitor && quarantine.capture && quarantine.monitor_bytes == frame,
          "quarantine leaves whole on both outputs");
    Outputs drop = outputs_for(frame, 1, config);
    check(!drop.monitor && !drop.capture, "drop leaves nothing");
    Outputs cut = outputs_for(frame, 4, config);
    bool cut_ok = cut.cut && cut.monitor_bytes.size() == 64 && fcs_ok(cut.monitor_bytes) &&
                  std::equal(frame.begin(), frame.begin() + 60, cut.monitor_bytes.begin());
    check(cut_ok, "truncate to 64: 60 bytes and a new FCS");
    Outputs whole = outputs_for(frame, 5, config);
    check(!whole.cut && whole.monitor_bytes == frame, "truncate to 200 keeps a 100-byte frame whole");

    // lookup order: first valid matching entry, bucket 0 before bucket 1
    TableImage table;
    flowhash::Hash hash = flow.hash;
    uint32_t b0e1 = flowhash::table_index(hash.bucket0, 1), b1e0 = flowhash::table_index(hash.bucket1, 0);
    uint32_t b0e0 = flowhash::table_index(hash.bucket0, 0);
    check(look_up(table, config, hash).miss && look_up(table, config, hash).action == 2, "empty table: default");
    table.data[b1e0] = flowhash::entry_data(3, hash.fingerprint);
    table.data[b0e1] = flowhash::entry_data(5, hash.fingerprint);
    table.data[b0e0] = flowhash::entry_data(0, hash.fingerprint);
    check(look_up(table, config, hash).action == 5, "bucket 0 entry 1 wins over bucket 1 entry 0");
    table.data[b0e0] = flowhash::entry_data(1, hash.fingerprint ^ 1);
    check(look_up(table, config, hash).action == 5, "a different fingerprint does not match");
    table.uncorrectable.insert(flowhash::table_index(hash.bucket1, 1));
    Verdict error = look_up(table, config, hash);
    check(error.error && error.action == config.error_action, "any uncorrectable entry gives the error action");
}

static std::shared_ptr<Sent> sent(int id, int port, uint64_t sfd_ns, uint64_t sequence, Random& random,
                                   int action = 2) {
    auto frame = std::make_shared<Sent>();
    frame->id = id;
    frame->port = port;
    frame->sequence = sequence;
    frame->sfd_ps = sfd_ns * 1000;
    frame->start_ps = frame->sfd_ps - 64000;
    frame->bytes = raw_frame(64 + id, uint32_t(id), random);
    frame->verdict.action = action;
    frame->alternatives = {outputs_for(frame->bytes, action, Config())};
    return frame;
}

static Observed seen(const std::shared_ptr<Sent>& frame) {
    Observed out;
    out.bytes = frame->alternatives[0].monitor_bytes;
    out.sfd_ps = frame->sfd_ps + 20000000;
    out.start_ps = out.sfd_ps - 64000;
    out.end_ps = out.sfd_ps + 600000;
    return out;
}

static void checker_cases(Random& random) {
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 1, 1016, 0, random);
        checker.expect(a), checker.expect(b);
        checker.observe(seen(b)), checker.observe(seen(a));
        checker.finish();
        check(checker.errors == 0, "checker: ports 16 ns apart may swap");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 1, 1017, 0, random);
        checker.expect(a), checker.expect(b);
        checker.observe(seen(b)), checker.observe(seen(a));
        checker.finish();
        check(checker.errors > 0, "checker: ports 17 ns apart may not swap");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 2, 1000, 0, random), b = sent(2, 2, 1010, 1, random);
        checker.expect(a), checker.expect(b);
        checker.observe(seen(b)), checker.observe(seen(a));
        checker.finish();
        check(checker.errors > 0, "checker: one port's frames never swap");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 1, 5000, 0, random), c = sent(3, 0, 9000, 1, random);
        b->losable = true;
        checker.expect(a), checker.expect(b), checker.expect(c);
        checker.observe(seen(a)), checker.observe(seen(c));
        checker.finish();
        check(checker.errors == 0 && checker.lost == 1, "checker: a losable frame may go missing");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 1, 5000, 0, random), c = sent(3, 0, 9000, 1, random);
        b->losable = true;
        checker.expect(a), checker.expect(b), checker.expect(c);
        checker.observe(seen(a)), checker.observe(seen(c)), checker.observe(seen(b));
        checker.finish();
        check(checker.errors > 0, "checker: a frame declared lost may not turn up later");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 1, 5000, 0, random);
        checker.expect(a), checker.expect(b);
        checker.observe(seen(b));
        checker.finish();
        check(checker.errors > 0, "checker: a frame that must leave may not go missing");
    }
    {
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random);
        checker.expect(a);
        Observed wrong = seen(a);
        wrong.bytes[10] ^= 0x40;
        checker.observe(wrong);
        checker.finish();
        check(checker.errors >= 2, "checker: a corrupted frame is unexpected and its original missing");
    }
    {
        // the model says drop where the design mirrors
        OutputChecker checker("monitor", false);
        auto a = sent(1, 0, 1000, 0, random), b = sent(2, 0, 3000, 1, random);
        Observed b_out = seen(b);
        b->verdict.action = 1;
        b->alternatives = {outputs_for(b->bytes, 1, Config())};
        checker.expect(a), checker.expect(b);
        checker.observe(seen(a)), checker.observe(b_out);
        checker.finish();
        check(checker.errors > 0, "checker: a flipped verdict in the model is caught");
    }
}

static void rgmii_loop(Random& random) {
    RgmiiSource source(random, true, 80.0);
    RgmiiSink sink;
    std::vector<Observed> out;
    sink.on_frame = [&](const Observed& frame) { out.push_back(frame); };
    std::vector<std::shared_ptr<Sent>> frames;
    for (int i = 0; i < 60; i++) {
        auto frame = std::make_shared<Sent>();
        frame->bytes = raw_frame(i % 3 == 0 ? 1536 : 64 + i, uint32_t(i), random);
        WireFrame wire{frame, i == 7 ? 30 : -1, 12 + int(random() % 40)};
        frames.push_back(frame);
        source.send(wire);
    }
    while (!source.idle() || out.size() < frames.size()) {
        uint64_t now = source.clock.next_ps();
        source.edge();
        sink.sample(source.clock.level(), source.rxd, source.ctl, now);
        if (now > 2000000000ull)
            break;
    }
    bool ok = out.size() == frames.size();
    for (size_t i = 0; ok && i < out.size(); i++) {
        ok &= out[i].bytes == frames[i]->bytes && out[i].preamble_ok;
        ok &= out[i].sfd_ps == frames[i]->sfd_ps;
        ok &= out[i].tx_error == (i == 7);
    }
    check(ok, "RGMII encode and decode: 60 frames with their SFD times and one RX_ER");
    check(sink.short_gaps == 0 && sink.min_period_ps >= 7990 && sink.max_period_ps <= 8010,
          "RGMII clock stays within 8 ns +-100 ppm while drifting");
}

static std::vector<std::string> split(const std::string& text) {
    std::istringstream stream(text);
    std::vector<std::string> out;
    std::string token;
    while (stream >> token)
        out.push_back(token);
    return out;
}

static void spi_cases(const char* path) {
    std::ifstream file(path);
    std::string line;
    int cases = 0;
    while (std::getline(file, line)) {
        line = line.substr(0, line.find('#'));
        size_t colon = line.find(':');
        if (colon == std::string::npos)
            continue;
        auto left = split(line.substr(0, colon)), right = split(line.substr(colon + 1));
        Bytes expected;
        for (const auto& token : right)
            expected.push_back(uint8_t(std::stoul(token, nullptr, 16)));
        uint16_t address = uint16_t(std::stoul(left[1], nullptr, 16));
        std::vector<uint32_t> words;
        Bytes mosi;
        if (left[0] == "write") {
            for (size_t i = 2; i < left.size(); i++)
                words.push_back(uint32_t(std::stoul(left[i], nullptr, 16)));
            mosi = spi_write_bytes(address, words);
        } else {
            mosi = spi_read_bytes(address, std::stoi(left[2]));
        }
        cases++;
        check(mosi == expected, "SPI framing of '" + line.substr(0, colon) + "'");

        // run it on the pins against the reference target
        SpiMaster master;
        SpiTarget target;
        for (size_t r = 0; r < target.registers.size(); r++)
            target.registers[r] = 0xC0DE0000u | uint32_t(r);
        Bytes miso;
        Bytes on_wire;
        bool done = false, mode_ok = true;
        int bit = 0;
        uint8_t shift = 0;
        master.submit({mosi, [&](const Bytes& data, uint64_t) { miso = data, done = true; }, nullptr}, 0);
        bool last_sck = false, last_mosi = false;
        while (!done) {
            master.event(master.next_ps(), target.miso);
            if (master.sck && !last_sck) {
                shift = uint8_t((shift << 1) | master.mosi);
                if (++bit % 8 == 0)
                    on_wire.push_back(shift);
            }
            mode_ok &= !(master.sck && master.mosi != last_mosi && last_sck);
            mode_ok &= !(master.cs_n && master.sck);
            last_sck = master.sck, last_mosi = master.mosi;
            target.pins(master.sck, master.cs_n, master.mosi);
        }
        bool ok = on_wire == expected && mode_ok;
        if (left[0] == "write") {
            for (size_t i = 0; i < words.size(); i++)
                ok &= target.registers[address + i] == words[i];
        } else {
            auto values = spi_read_words(miso, std::stoi(left[2]));
            for (size_t i = 0; i < values.size(); i++)
                ok &= values[i] == (0xC0DE0000u | uint32_t(address + i));
        }
        check(ok, "SPI master against the reference target: '" + line.substr(0, colon) + "'");
    }
    check(cases >= 4, "SPI examples read from " + std::string(path));
}

// transactions given as the bytes on both data lines; the target side shifts the given MISO bytes out
static void spi_waveforms(const char* path) {
    std::ifstream file(path);
    std::string line, kind;
    Bytes mosi, miso;
    int cases = 0;
    auto run = [&]() {
        SpiMaster master;
        Bytes received, on_wire;
        bool done = false;
        size_t bit = 0;
        bool target_miso = miso.empty() ? false : (miso[0] >> 7) & 1;
        uint8_t shift = 0;
        master.submit({mosi, [&](const Bytes& data, uint64_t) { received = data, done = true; }, nullptr}, 0);
        bool last_sck = false;
        while (!done) {
            master.event(master.next_ps(), target_miso);
            if (master.sck && !last_sck) {
                shift = uint8_t((shift << 1) | master.mosi);
                if (++bit % 8 == 0)
                    on_wire.push_back(shift);
            }
            if (!master.sck && last_sck && bit < miso.size() * 8)
                target_miso = (miso[bit / 8] >> (7 - bit % 8)) & 1;
            last_sck = master.sck;
        }
        cases++;
        check(on_wire == mosi && received == miso, "SPI " + kind + " waveform from " + std::string(path));
        if (kind == "read")
            check(spi_read_words(miso, 1)[0] == 0x54410100, "SPI example reads the ID reset value");
    };
    while (std::getline(file, line)) {
        auto words = split(line);
        if (words.empty())
            continue;
        if (words[0] == "mosi" || words[0] == "miso") {
            Bytes& bytes = words[0] == "mosi" ? mosi : miso;
            for (size_t i = 1; i < words.size(); i++)
                bytes.push_back(uint8_t(std::stoul(words[i], nullptr, 16)));
            if (words[0] == "miso")
                run();
        } else {
            kind = words[0];
            mosi.clear(), miso.clear();
        }
    }
    check(cases >= 2, "SPI waveforms read from " + std::string(path));
}

static void zbt_cases(Random& random) {
    ZbtSram sram(random);
    uint64_t t = 0, period = 6667;
    ZbtSram::Pins pins;
    std::vector<uint64_t> captured;

    // FPGA side: a list of accesses, one per cycle, write data driven two cycles later
    struct Op {
        bool valid, write;
        uint32_t address;
        uint64_t data;
    };
    std::vector<Op> ops = {{true, true, 5, 0x123456789},    {true, true, 6, 0xFEDCBA987}, {true, false, 5, 0},
                           {true, false, 6, 0},            {true, true, 5, 0xAAAAAAAAA}, {true, false, 5, 0},
                           {false, false, 0, 0},           {true, false, 5, 0},           {false, false, 0, 0},
                           {false, false, 0, 0},           {false, false, 0, 0}};
    for (size_t k = 0; k < ops.size(); k++) {
        pins.ce_n = !ops[k].valid;
        pins.we_n = !ops[k].write;
        pins.address = ops[k].address;
        bool write_phase = k >= 2 && ops[k - 2].valid && ops[k - 2].write;
        pins.dq_enable = write_phase ? ZbtSram::mask : 0;
        pins.dq_out = write_phase ? ops[k - 2].data : 0;
        t += period;
        // the FPGA samples the bus at this edge, before the SRAM reacts to it
        captured.push_back(sram.bus(0, 0));
        sram.rising_edge(pins, t);
        sram.event(t + sram.tco_ps);
    }
    // the read at cycle 2 is sampled at the edge of cycle 4, and so on
    bool ok = captured[4] == 0x123456789 && captured[5] == 0xFEDCBA987 && captured[7] == 0xAAAAAAAAA &&
              captured[9] == 0xAAAAAAAAA && sram.contention == 0 && sram.partial_drive == 0;
    check(ok, "ZBT model: read data two cycles after the address, write data two cycles after, read after write");

    ZbtSram clash(random);
    ZbtSram::Pins read;
    read.ce_n = false, read.we_n = true, read.address = 9;
    clash.rising_edge(read, 10000);
    ZbtSram::Pins idle;
    clash.rising_edge(idle, 16667);
    idle.dq_enable = 1;
    clash.rising_edge(idle, 23333);
    check(clash.contention == 1, "ZBT model flags the FPGA driving DQ in a read data cycle");
}

// The release delay table of the specification against the stage allowances
// that the testbench holds admission_worst to. Each row gives its cycles and its
// ns rounded to 0.1, and the total is the sum of the rounded rows.
static double number(std::string text) {
    text.erase(std::remove(text.begin(), text.end(), ','), text.end());
    return text.empty() ? -1.0 : std::atof(text.c_str());
}

static void release_delay_table(const char* path) {
    std::ifstream file(path);
    std::vector<std::string> lines;
    for (std::string line; std::getline(file, line);)
        lines.push_back(line);
    check(!lines.empty(), std::string("specification read from ") + path);

    size_t at = 0;
    while (at + 1 < lines.size() && !(lines[at] == "Release delay" && lines[at + 1].rfind("~~~", 0) == 0))
        at++;
    while (at < lines.size() && lines[at].rfind(".. list-table::", 0) != 0)
        at++;

    // cells of each row, continuation lines joined
    std::vector<std::vector<std::string>> rows;
    for (at++; at < lines.size(); at++) {
        const std::string& line = lines[at];
        if (line.rfind("   * - ", 0) == 0)
            rows.push_back({line.substr(7)});
        else if (line == "     -" && !rows.empty())
            rows.back().push_back("");
        else if (line.rfind("     - ", 0) == 0 && !rows.empty())
            rows.back().push_back(line.substr(7));
        else if (line.rfind("       ", 0) == 0 && !rows.empty())
            rows.back().back() += " " + line.substr(7);
        else if (!line.empty() && line[0] != ' ')
            break;
    }
    std::string after;
    for (size_t k = at; k < lines.size() && k < at + 8; k++)
        after += lines[k] + " ";

    const auto& stages = release::stages;
    bool shaped = rows.size() == stages.size() + 2;
    for (const auto& row : rows)
        shaped = shaped && row.size() == 3;
    check(shaped, "release delay table found with " + std::to_string(stages.size()) + " stages and a total");
    if (!shaped)
        return;

    const std::regex term("([0-9][0-9,]*) (byte times|rx_clk|core_clk|sram_clk|counts)");
    double rounded_sum = 0;
    for (size_t i = 0; i < stages.size(); i++) {
        const auto& row = rows[i + 1];
        release::Stage cycles;
        for (std::sregex_iterator it(row[1].begin(), row[1].end(), term), end; it != end; ++it) {
            double value = number((*it)[1]);
            std::string unit = (*it)[2];
            if (unit == "byte times" || unit == "rx_clk")
                cycles.rx += value;
            else if (unit == "core_clk")
                cycles.core += value;
            else if (unit == "sram_clk")
                cycles.sram += value;
            else
                cycles.counts += value;
        }
        const release::Stage& stage = stages[i];
        double ns = std::round(stage.ns() * 10) / 10;
        rounded_sum += ns;
        char text[200];
        std::snprintf(text, sizeof text, "release delay row %zu: %s, %.1f ns (testbench %g/%g/%g/%g cycles, %.1f ns)",
                      i + 1, row[1].c_str(), number(row[2]), stage.rx, stage.core, stage.sram, stage.counts, ns);
        check(cycles.rx == stage.rx && cycles.core == stage.core && cycles.sram == stage.sram &&
                  cycles.counts == stage.counts && std::fabs(number(row[2]) - ns) < 0.01,
              text);
    }
    char text[200];
    std::snprintf(text, sizeof text, "release delay total %s ns (rows add up to %.1f)", rows.back()[2].c_str(), rounded_sum);
    check(std::fabs(number(rows.back()[2]) - rounded_sum) < 0.01, text);

    std::smatch found;
    bool counted = std::regex_search(after, found, std::regex("total is ([0-9,.]+) counts"));
    double counts = counted ? number(found[1]) : -1.0;
    std::snprintf(text, sizeof text, "release delay total of %.1f counts in the text", counts);
    check(counted && std::fabs(counts - std::round(rounded_sum / release::count_ns * 10) / 10) < 0.01, text);
    bool stated = std::regex_search(after, found, std::regex("reset value, is ([0-9,]+)"));
    double delay = stated ? number(found[1]) : -1.0;
    std::snprintf(text, sizeof text, "default RELEASE_DELAY %.0f in the text, %u derived", delay, release::default_delay);
    check(stated && delay == double(release::default_delay), text);
}

int main(int argc, char** argv) {
    Random random(11);
    const char* spi_examples = argc > 1 ? argv[1] : "tests/cases/spi_frames.txt";
    const char* spi_waves = argc > 2 ? argv[2] : "tests/cases/spi_examples.txt";
    const char* specification = argc > 3 ? argv[3] : "doc/specification.rst";
    key_cases(random);
    model_cases(random);
    checker_cases(random);
    rgmii_loop(random);
    spi_cases(spi_examples);
    spi_waveforms(spi_waves);
    zbt_cases(random);
    release_delay_table(specification);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
