#include "spi.h"

#include <algorithm>

namespace tb {

Bytes spi_write_bytes(uint16_t address, const std::vector<uint32_t>& words) {
    Bytes out = {uint8_t(spi_write_command), uint8_t(address >> 8), uint8_t(address)};
    for (uint32_t word : words)
        for (int i = 3; i >= 0; i--)
            out.push_back(uint8_t(word >> (8 * i)));
    return out;
}

Bytes spi_read_bytes(uint16_t address, int words) {
    Bytes out = {uint8_t(spi_read_command), uint8_t(address >> 8), uint8_t(address), 0};
    out.resize(out.size() + 4 * size_t(words), 0);
    return out;
}

std::vector<uint32_t> spi_read_words(const Bytes& miso, int words) {
    std::vector<uint32_t> out;
    for (int w = 0; w < words; w++) {
        uint32_t word = 0;
        for (int i = 0; i < 4; i++)
            word = (word << 8) | miso[4 + 4 * size_t(w) + size_t(i)];
        out.push_back(word);
    }
    return out;
}

void SpiMaster::submit(const Transaction& transaction, uint64_t now_ps) {
    queue.push_back(transaction);
    if (!active && queue.size() == 1)
        next = std::max(earliest, now_ps);
}

void SpiMaster::event(uint64_t now_ps, bool miso) {
    if (!active) {
        if (queue.empty()) {
            next = UINT64_MAX;
            return;
        }
        current = queue.front();
        queue.pop_front();
        active = true;
        bit = 0;
        received.assign(current.mosi.size(), 0);
        released = false;
        cs_n = false;
        mosi = out_bit(0);
        next = now_ps + half;
        if (current.started)
            current.started(now_ps);
        return;
    }

    size_t bits = current.mosi.size() * 8;
    if (bit >= bits) {
        cs_n = true;
        mosi = false;
        active = false;
        transactions++;
        earliest = now_ps + gap_ps;
        next = UINT64_MAX;
        if (current.done)
            current.done(received, now_ps);
        if (!queue.empty())
            next = earliest;
        return;
    }
    if (!sck) {
        if (hold_last && !released && bit + 1 == bits) {
            waiting = true;
            next = UINT64_MAX;
            return;
        }
        sck = true;
        if (miso)
            received[bit / 8] |= uint8_t(0x80 >> (bit % 8));
    } else {
        sck = false;
        bit++;
        if (bit < bits)
            mosi = out_bit(bit);
    }
    next = now_ps + half;
}

void SpiMaster::release_last(uint64_t at_ps) {
    released = true;
    if (waiting) {
        waiting = false;
        next = at_ps;
    }
}

void SpiTarget::load_next_word(int bit_index) {
    int word = (bit_index - 32) / 32;
    out_word = registers[(address + uint32_t(word)) % registers.size()];
}

void SpiTarget::pins(bool sck, bool cs_n, bool mosi_in) {
    if (cs_n) {
        last_cs_n = true;
        last_sck = sck;
        miso = false;
        return;
    }
    if (last_cs_n) {
        bits = 0;
        shift = 0;
        command = 0;
        address = 0;
        miso = false;
    }
    last_cs_n = false;

    if (sck && !last_sck) {
        shift = (shift << 1) | (mosi_in ? 1 : 0);
        bits++;
        if (bits == 8)
            command = int(shift & 0xFF);
        if (bits == 24)
            address = shift & 0xFFFF;
        if (command == 0x02 && bits >= 56 && (bits - 24) % 32 == 0)
            registers[(address + uint32_t((bits - 56) / 32)) % registers.size()] = shift;
    }
    if (!sck && last_sck && command == 0x03 && bits >= 32) {
        if ((bits - 32) % 32 == 0)
            load_next_word(bits);
        miso = (out_word >> (31 - (bits - 32) % 32)) & 1;
    }
    last_sck = sck;
}

}
