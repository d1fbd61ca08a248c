#include "rgmii.h"

#include <algorithm>
#include <cmath>

namespace tb {

DriftClock::DriftClock(Random& random, bool drift, double phase_ps, double ppm, double ppm_limit)
    : random(random), drifting(drift), limit(ppm_limit), offset(ppm), target(ppm), next_edge(phase_ps + 1000.0) {
    low_ppm = high_ppm = offset;
}

void DriftClock::toggle() {
    high = !high;
    if (drifting) {
        if (std::fabs(target - offset) <= std::fabs(slope) || slope == 0.0) {
            offset = slope == 0.0 ? offset : target;
            target = (double(random() % 20001) / 10000.0 - 1.0) * limit;
            // reach the next target over 5 to 50 us
            double edges = 1250.0 + double(random() % 11250);
            slope = (target - offset) / edges;
        } else {
            offset += slope;
        }
        low_ppm = std::min(low_ppm, offset);
        high_ppm = std::max(high_ppm, offset);
    }
    next_edge += 4000.0 / (1.0 + offset * 1e-6);
}

void RgmiiSource::edge() {
    uint64_t now = clock.next_ps();
    clock.toggle();

    if (!clock.level()) {
        rxd = uint8_t(byte >> 4);
        ctl = valid != error;
        if (active)
            position++;
        return;
    }

    int length = active ? int(current.frame->bytes.size()) : 0;
    if (active && position >= length + current.gap)
        active = false;
    if (!active && !queue.empty() && (!gate || gate())) {
        current = queue.front();
        queue.pop_front();
        active = true;
        position = -8;
        length = int(current.frame->bytes.size());
        current.frame->start_ps = now;
    }

    valid = error = false;
    byte = 0xDD;
    if (active) {
        if (position < -1) {
            byte = 0x55, valid = true;
        } else if (position == -1) {
            byte = 0xD5, valid = true;
            current.frame->sfd_ps = now;
            if (on_sfd)
                on_sfd(current.frame);
        } else if (position < length) {
            byte = current.frame->bytes[size_t(position)];
            valid = true;
            error = position == current.error_byte;
            bytes_sent++;
        } else if (position == length) {
            current.frame->end_ps = now;
            if (on_end)
                on_end(current.frame);
        }
    }
    rxd = uint8_t(byte & 0xF);
    ctl = valid;
}

void RgmiiSink::sample(bool clock, uint8_t txd, bool ctl, uint64_t now_ps) {
    if (clock == last_clock)
        return;
    last_clock = clock;

    if (!clock) {
        if (rise_valid) {
            wire.push_back(uint8_t((low & 0xF) | (txd << 4)));
            if (!ctl)
                current.tx_error = true;
        }
        return;
    }

    edges++;
    if (last_rise_ps) {
        min_period_ps = std::min(min_period_ps, now_ps - last_rise_ps);
        max_period_ps = std::max(max_period_ps, now_ps - last_rise_ps);
    }
    last_rise_ps = now_ps;

    rise_valid = ctl;
    low = txd;
    if (ctl && !in_frame) {
        in_frame = true;
        if (frames > 0 && idle_bytes < 12)
            short_gaps++;
        current = Observed();
        current.start_ps = now_ps;
        wire.clear();
    }
    if (ctl && in_frame && wire.size() == 7)
        current.sfd_ps = now_ps;
    if (!ctl) {
        if (in_frame) {
            in_frame = false;
            idle_bytes = 0;
            frames++;
            current.end_ps = now_ps;
            current.preamble_ok = wire.size() >= 8 && wire[7] == 0xD5 &&
                                  std::all_of(wire.begin(), wire.begin() + 7, [](uint8_t b) { return b == 0x55; });
            auto sfd = std::find(wire.begin(), wire.end(), uint8_t(0xD5));
            current.bytes.assign(sfd == wire.end() ? wire.end() : sfd + 1, wire.end());
            if (on_frame)
                on_frame(current);
        }
        idle_bytes++;
    }
}

}
