#include "model.h"

#include <algorithm>
#include <cstdio>

namespace tb {

Reason classify(const Bytes& frame, bool rx_error) {
    if (rx_error)
        return Reason::rx_error;
    if (frame.size() < size_t(min_frame) || frame.size() > size_t(max_frame))
        return Reason::length;
    if (!fcs_ok(frame))
        return Reason::fcs;
    return Reason::good;
}

Verdict look_up(const TableImage& table, const Config& config, const flowhash::Hash& hash) {
    Verdict verdict;
    int found = -1;
    for (uint32_t bucket : {hash.bucket0, hash.bucket1}) {
        for (int entry = 0; entry < 2; entry++) {
            uint32_t index = flowhash::table_index(bucket, entry);
            if (table.uncorrectable.count(index))
                verdict.error = true;
            uint64_t data = table.data[index];
            if (found < 0 && flowhash::entry_action(data) != flowhash::action_invalid &&
                flowhash::entry_fingerprint(data) == hash.fingerprint)
                found = flowhash::entry_action(data);
        }
    }
    if (verdict.error)
        verdict.action = config.error_action;
    else if (found < 0)
        verdict.action = config.default_action, verdict.miss = true;
    else
        verdict.action = found;
    return verdict;
}

// A key byte read with a double error leaves the hashes unknown, so the frame
// takes no lookup and is dropped at the header read like a frame whose header
// word is uncorrectable.
Verdict verdict_for(const TableImage& table, const Config& config, const Sent& frame) {
    if (frame.key_uncorrectable) {
        Verdict verdict;
        verdict.header_drop = true;
        return verdict;
    }
    flowhash::Hash hash = flowhash::hash_key(flowhash::parse_key(frame.bytes.data(), frame.bytes.size()));
    return look_up(table, config, hash);
}

Outputs outputs_for(const Bytes& frame, int action, const Config& config) {
    Outputs out;
    if (action == flowhash::action_mirror || action == flowhash::action_quarantine) {
        out.monitor = true;
        out.monitor_bytes = frame;
        out.capture = action == flowhash::action_quarantine;
    } else if (action >= flowhash::action_truncate0) {
        int length = config.trunc_length[size_t(action - flowhash::action_truncate0)];
        out.monitor = true;
        if (int(frame.size()) <= length) {
            out.monitor_bytes = frame;
        } else {
            out.cut = true;
            out.monitor_bytes.assign(frame.begin(), frame.begin() + (length - 4));
            append_fcs(out.monitor_bytes);
        }
    }
    return out;
}

void OutputChecker::error(const std::string& text) {
    errors++;
    first_error_ps = std::min(first_error_ps, now_ps);
    if (messages.size() < 20)
        messages.push_back(name + ": " + text);
}

void OutputChecker::expect(const std::shared_ptr<Sent>& frame) {
    bool any = false, all = true;
    for (const Outputs& out : frame->alternatives) {
        bool here = capture ? out.capture : out.monitor;
        any |= here;
        all &= here;
    }
    if (!any)
        return;
    auto at = pending.end();
    while (at != pending.begin() && std::prev(at)->frame->sfd_ps > frame->sfd_ps)
        --at;
    pending.insert(at, Entry{frame, !all});
}

bool OutputChecker::must_precede(const Sent& earlier, const Sent& later) const {
    if (earlier.port == later.port)
        return earlier.sequence < later.sequence;
    return later.sfd_ps > earlier.sfd_ps + tie_ps;
}

static bool damaged_match(const Bytes& want, const Bytes& got, const Damage& damage, bool cut) {
    if (got.size() != want.size() || got.size() < 8)
        return false;
    size_t body = got.size() - 4;
    for (size_t i = 0; i < body; i++)
        if ((i < damage.from || i >= damage.to) && got[i] != want[i])
            return false;
    Bytes good = want;
    if (cut) {
        good.assign(got.begin(), got.begin() + long(body));
        append_fcs(good);
    }
    for (size_t i = body; i < got.size(); i++)
        if (got[i] != uint8_t(~good[i]))
            return false;
    return true;
}

int OutputChecker::wants(const Sent& frame, const Bytes& bytes) const {
    const Damage& damage = frame.damage[capture ? 1 : 0];
    if (damage.set && !frame.alternatives.empty()) {
        const Outputs& out = frame.alternatives.front();
        if (!(capture ? out.capture : out.monitor))
            return -1;
        return damaged_match(capture ? frame.bytes : out.monitor_bytes, bytes, damage, !capture && out.cut) ? 0 : -1;
    }
    for (size_t i = 0; i < frame.alternatives.size(); i++) {
        const Outputs& out = frame.alternatives[i];
        if (capture ? out.capture && frame.bytes == bytes : out.monitor && out.monitor_bytes == bytes)
            return int(i);
    }
    return -1;
}

bool OutputChecker::in_cut_window(const Observed& frame) const {
    for (const auto& [from, to] : cut_windows)
        if (frame.end_ps >= from && frame.start_ps <= to)
            return true;
    return false;
}

static std::string describe(const Sent& frame) {
    char text[160];
    std::snprintf(text, sizeof text, "frame %d (port %d, %zu bytes, SFD at %.3f us, action %d%s)", frame.id,
                  frame.port, frame.bytes.size(), frame.sfd_ps * 1e-6, frame.verdict.action,
                  frame.note.empty() ? "" : (", " + frame.note).c_str());
    return text;
}

void OutputChecker::observe(const Observed& frame) {
    now_ps = frame.end_ps;
    char text[400];
    if (!frame.preamble_ok || frame.tx_error || frame.odd_nibbles) {
        if (in_cut_window(frame)) {
            cut++;
            return;
        }
        std::snprintf(text, sizeof text, "malformed frame at %.3f us (preamble %s, TX_ER %s, odd nibbles %s)",
                      frame.start_ps * 1e-6, frame.preamble_ok ? "ok" : "bad", frame.tx_error ? "yes" : "no",
                      frame.odd_nibbles ? "yes" : "no");
        error(text);
        return;
    }

    auto match = pending.end();
    int alternative = -1;
    for (auto it = pending.begin(); it != pending.end(); ++it) {
        alternative = wants(*it->frame, frame.bytes);
        if (alternative >= 0) {
            match = it;
            break;
        }
    }
    if (match == pending.end()) {
        if (in_cut_window(frame)) {
            cut++;
            return;
        }
        std::snprintf(text, sizeof text, "unexpected frame of %zu bytes at %.3f us: ", frame.bytes.size(),
                      frame.sfd_ps * 1e-6);
        std::string message = text + hex(frame.bytes.data(), frame.bytes.size());

        // name the pending frame it resembles most, to tell corruption from an unknown frame
        const Sent* closest = nullptr;
        const Bytes* closest_bytes = nullptr;
        size_t best = 0, first_difference = 0, differences = 0;
        for (const Entry& entry : pending) {
            for (const Outputs& out : entry.frame->alternatives) {
                const Bytes& want = capture ? entry.frame->bytes : out.monitor_bytes;
                size_t same = 0, first = SIZE_MAX, count = 0;
                for (size_t i = 0; i < std::min(want.size(), frame.bytes.size()); i++) {
                    if (want[i] == frame.bytes[i])
                        same++;
                    else if (count++, first == SIZE_MAX)
                        first = i;
                }
                if (same > best) {
                    best = same, closest = entry.frame.get(), first_difference = first, differences = count;
                    closest_bytes = &want;
                    differences += std::max(want.size(), frame.bytes.size()) - std::min(want.size(), frame.bytes.size());
                }
            }
        }
        if (closest && best * 2 > frame.bytes.size()) {
            std::snprintf(text, sizeof text, "; closest is %s, first difference at byte %zu, %zu bytes differ",
                          describe(*closest).c_str(), first_difference, differences);
            message += text;
            size_t at = first_difference & ~size_t(7);
            if (at < frame.bytes.size() && at < closest_bytes->size()) {
                size_t length = std::min({size_t(8), frame.bytes.size() - at, closest_bytes->size() - at});
                message += ", word " + std::to_string(at / 8) + " expected " +
                           hex(closest_bytes->data() + at, length) + " got " + hex(frame.bytes.data() + at, length);
            }
        }
        error(message);
        return;
    }

    const Sent& chosen = *match->frame;
    for (auto it = pending.begin(); it != match;) {
        if (!must_precede(*it->frame, chosen)) {
            ++it;
            continue;
        }
        if (!it->optional && !it->frame->losable) {
            std::snprintf(text, sizeof text, " on the output at %.3f us", frame.sfd_ps * 1e-6);
            error(describe(*it->frame) + " was overtaken by " + describe(chosen) + text);
        }
        (capture ? it->frame->lost_capture : it->frame->lost_monitor) = true;
        (it->optional ? skipped : lost)++;
        it = pending.erase(it);
    }

    std::shared_ptr<Sent> done = match->frame;
    if (capture) {
        done->capture_index = matched;
        done->capture_alternative = alternative;
    } else {
        done->monitor_index = matched;
        done->monitor_alternative = alternative;
        done->monitor_sfd_ps = frame.sfd_ps;
    }
    if (frame.sfd_ps > done->sfd_ps && frame.sfd_ps - done->sfd_ps > max_latency_ps)
        max_latency_ps = frame.sfd_ps - done->sfd_ps;
    order.push_back(done);
    matched++;
    pending.erase(match);
}

size_t OutputChecker::waiting() const {
    size_t count = 0;
    for (const Entry& entry : pending)
        count += !entry.optional && !entry.frame->losable;
    return count;
}

void OutputChecker::finish() {
    for (const Entry& entry : pending) {
        if (!entry.optional && !entry.frame->losable)
            error(describe(*entry.frame) + " never left");
        (capture ? entry.frame->lost_capture : entry.frame->lost_monitor) = true;
        (entry.optional ? skipped : lost)++;
    }
    pending.clear();
}

}
