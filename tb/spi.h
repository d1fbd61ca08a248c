#pragma once

#include "frames.h"

#include <cstdint>
#include <deque>
#include <functional>

namespace tb {

constexpr int spi_write_command = 0x02;
constexpr int spi_read_command = 0x03;

Bytes spi_write_bytes(uint16_t address, const std::vector<uint32_t>& words);
Bytes spi_read_bytes(uint16_t address, int words);
std::vector<uint32_t> spi_read_words(const Bytes& miso, int words);

// mode 0: MOSI changes with CS_N falling and on falling SCK, MISO is sampled on rising SCK
class SpiMaster {
public:
    explicit SpiMaster(uint64_t half_period_ps = 50000) : half(half_period_ps) {}

    struct Transaction {
        Bytes mosi;
        std::function<void(const Bytes& miso, uint64_t end_ps)> done;
        std::function<void(uint64_t start_ps)> started;
    };

    void submit(const Transaction& transaction, uint64_t now_ps);
    bool busy() const { return active || !queue.empty(); }

    uint64_t next_ps() const { return next; }
    // at next_ps(); miso is the target's output before this instant
    void event(uint64_t now_ps, bool miso);

    bool sck = false, cs_n = true, mosi = false;
    uint64_t half;
    uint64_t gap_ps = 200000;
    uint64_t transactions = 0;

    // with hold_last set, a transaction stops before its last rising SCK edge
    // until release_last, so that the write lands at a chosen time
    bool hold_last = false;
    bool holding() const { return waiting; }
    void release_last(uint64_t at_ps);

private:
    std::deque<Transaction> queue;
    Transaction current;
    bool active = false;
    bool waiting = false, released = false;
    size_t bit = 0;
    Bytes received;
    uint64_t next = UINT64_MAX;
    uint64_t earliest = 0;

    bool out_bit(size_t index) const { return (current.mosi[index / 8] >> (7 - index % 8)) & 1; }
};

// reference target for the master's own test
class SpiTarget {
public:
    void pins(bool sck, bool cs_n, bool mosi);
    bool miso = false;
    std::vector<uint32_t> registers = std::vector<uint32_t>(4096, 0);

private:
    bool last_sck = false, last_cs_n = true;
    int bits = 0;
    uint32_t shift = 0;
    int command = 0;
    uint32_t address = 0;
    uint32_t out_word = 0;
    void load_next_word(int bit_index);
};

}
