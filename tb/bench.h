#pragma once

#include "cuckoo.h"
#include "fault.h"
#include "frames.h"
#include "model.h"
#include "rgmii.h"
#include "spi.h"
#include "zbt_sram.h"

#include <array>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

class Vtap_top;
class VerilatedContext;

namespace tb {

constexpr int taps = 8;
constexpr uint64_t us = 1000000;  // in ps
constexpr uint64_t ns = 1000;

// register map
namespace reg {
constexpr uint16_t id = 0x000, status = 0x001, flags = 0x002, domain_reset = 0x003;
constexpr uint16_t timebase = 0x004, timebase_load = 0x005;
constexpr uint16_t release_delay = 0x010, cell_reserve = 0x011, queue_reserve = 0x012;
constexpr uint16_t default_action = 0x013, error_action = 0x014, trunc_length = 0x020;
constexpr uint16_t table_index = 0x030, table_data_low = 0x031, table_data_high = 0x032, table_command = 0x033;
constexpr uint16_t port_counter = 0x100, lookup_counter = 0x180, buffer_counter = 0x190;
constexpr uint16_t merge_counter = 0x1A0, egress_counter = 0x1B0;
constexpr uint16_t ecc_corrected = 0x200, ecc_uncorrectable = 0x201, voter_errors = 0x240;
}

enum Domain { rx0 = 0, erx0 = 8, tx = 10, sram = 11, core = 12 };

struct Options {
    uint64_t seed = 1;
    bool drift = true;
    double spi_mhz = 10.0;
    int flip_verdict_of = -1;  // checker check: frame id whose expected verdict is changed
    bool verbose = false;
    bool random_state = false;  // every flop and RAM starts at a random value
};

// every counter of the register map, in one snapshot
struct Counters {
    std::array<std::array<uint32_t, 9>, taps> port{};
    std::array<uint32_t, 9> lookup{};
    std::array<uint32_t, 16> buffer{};
    std::array<uint32_t, 4> merge{};
    std::array<std::array<uint32_t, 8>, 2> egress{};
    std::array<uint32_t, 15> corrected{}, uncorrectable{}, voter{};
    uint32_t flags = 0;

    Counters operator-(const Counters& base) const;
};

// what the model expects the counters to have gained
struct Expected {
    std::array<std::array<uint32_t, 4>, taps> reason{};  // good, FCS, length, RX_ER
    std::array<uint32_t, taps> ambiguous{};              // runts too short to carry an FCS
    uint32_t lookups = 0, misses = 0;
    uint32_t monitor = 0, capture = 0, cut = 0;
    std::array<uint32_t, taps> header_drops{};
    std::array<uint32_t, 15> uncorrectable{};
};

class Bench {
public:
    explicit Bench(const Options& options);
    ~Bench();

    uint64_t now() const;
    void step();
    void run_until(uint64_t time_ps);
    void run_for(uint64_t duration_ps) { run_until(now() + duration_ps); }
    bool wait_for(const std::function<bool()>& done, uint64_t timeout_ps);

    // register access, blocking
    void write(uint16_t address, const std::vector<uint32_t>& words);
    std::vector<uint32_t> read(uint16_t address, int count);
    uint32_t read(uint16_t address) { return read(address, 1)[0]; }
    // register write that runs alongside traffic; `done` gets the time its CS_N rose
    void write_async(uint16_t address, const std::vector<uint32_t>& words,
                     std::function<void(uint64_t)> done = nullptr);
    Counters counters();
    // counters as last read, reused while nothing has been sent or flipped since
    Counters cached_counters();

    // configuration, kept in the model too
    void set_config(const Config& next);

    // flow table
    bool install(const Flow& flow, int action);
    bool write_entry(uint32_t index, uint64_t data);
    bool read_entry(uint32_t index, uint64_t& data, bool& uncorrectable);

    // traffic
    std::shared_ptr<Sent> send(int port, const Bytes& bytes, int gap = 12, int error_byte = -1,
                               const std::string& note = "");
    bool ports_idle() const;
    void drain(uint64_t quiet_ps = 0);
    void finish_checks();

    // frames on `ports` whose wire span overlaps [from, to] may be lost; to = UINT64_MAX keeps it open
    int loss_window(uint32_t ports, uint64_t from_ps, uint64_t to_ps, bool spare_quarantine = false);
    void close_window(int window, uint64_t to_ps);
    int error_verdict_window(uint64_t from_ps, uint64_t to_ps);

    // scheduled single-bit flips
    void at(uint64_t time_ps, std::function<void()> action);

    // probes, and a hook run after every evaluation
    uint32_t probe(const std::string& name);
    bool have_probe(const std::string& name);
    std::function<void()> watcher;

    Options options;
    Random random;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtap_top> top;

    DriftClock reference;
    std::vector<std::unique_ptr<RgmiiSource>> tap;
    std::vector<std::unique_ptr<RgmiiSource>> egress_rx;
    RgmiiSink monitor_sink, capture_sink;
    SpiMaster spi;
    ZbtSram sram;

    Config config;
    TableImage image;
    flowhash::FlowTable host_table;
    OutputChecker monitor{"monitor", false}, capture{"capture", true};
    std::vector<std::shared_ptr<Sent>> sent;
    Expected expected;
    std::vector<std::string> failures;
    bool fatal = false;  // nothing after this can run
    bool stopped = false;  // an assertion in the design ended the simulation
    uint64_t last_output_ps = 0;
    uint64_t flips = 0;
    uint64_t evaluations = 0;
    uint64_t table_writes = 0;

private:
    struct Window {
        uint32_t ports;
        uint64_t from, to;
        bool error_verdict;
        bool spare_quarantine;  // quarantined frames must still leave
    };
    std::vector<Window> windows;
    std::multimap<uint64_t, std::function<void()>> timers;
    std::array<uint64_t, taps> sequence{};
    int next_id = 0;
    uint64_t ten_mhz_next = 0;
    bool ten_mhz = false;
    bool last_sram_clock = false;
    ZbtSram::Pins last_pins;
    bool last_mon_txc = false, last_cap_txc = false;
    std::map<std::string, const void*> probes;
    std::map<std::string, int> probe_bytes;
    Counters cache;
    size_t cache_sent = SIZE_MAX;
    uint64_t cache_flips = 0;

    void register_frame(const std::shared_ptr<Sent>& frame);
    bool in_window(const Sent& frame, const Window& window) const;
    void apply_window(const Window& window);
    void settle_bus();
};

}
