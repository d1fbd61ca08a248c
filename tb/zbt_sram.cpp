#include "zbt_sram.h"

#include <cstdio>

namespace tb {

// SRAM powers up with random contents, most of which decode as errors
ZbtSram::ZbtSram(Random& random) : memory(words) {
    for (uint64_t& word : memory)
        word = random() & mask;
}

void ZbtSram::note(const std::string& text, uint64_t now_ps) {
    if (messages.size() >= 10)
        return;
    char prefix[48];
    std::snprintf(prefix, sizeof prefix, "SRAM at %.3f us: ", now_ps * 1e-6);
    messages.push_back(prefix + text);
}

void ZbtSram::rising_edge(const Pins& before, uint64_t now_ps) {
    edges++;

    // data phase of the access loaded two edges ago ends here
    if (previous.valid && previous.write) {
        if ((before.dq_enable & mask) != mask) {
            partial_drive++;
            char text[120];
            std::snprintf(text, sizeof text, "write to %05X with DQ enables %09llX", previous.address,
                          (unsigned long long)(before.dq_enable & mask));
            note(text, now_ps);
        }
        memory[previous.address] = before.dq_out & mask;
        writes++;
        if (on_access)
            on_access(true, previous.address, memory[previous.address], now_ps);
    } else if (previous.valid) {
        reads++;
        if (before.dq_enable & mask) {
            contention++;
            note("FPGA drives DQ during a read data cycle", now_ps);
        }
        if (on_access)
            on_access(false, previous.address, memory[previous.address], now_ps);
    }

    previous = loaded;
    loaded = Access();
    if (!before.ce_n) {
        if (before.adv_ld_n) {
            burst_loads++;
            note("ADV/LD# high with CE# low", now_ps);
        } else {
            loaded.valid = true;
            loaded.write = !before.we_n;
            loaded.address = before.address & (words - 1);
        }
    }

    // drive the read data of the access loaded at the last edge from tCO on
    next_driving = previous.valid && !previous.write;
    next_value = next_driving ? memory[previous.address] : value;
    change_ps = now_ps + tco_ps;
}

void ZbtSram::event(uint64_t) {
    driving = next_driving;
    value = next_value;
    change_ps = UINT64_MAX;
}

uint64_t ZbtSram::bus(uint64_t fpga_out, uint64_t fpga_enable) const {
    return ((fpga_out & fpga_enable) | (value & ~fpga_enable)) & mask;
}

}
