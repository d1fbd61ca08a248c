#include "traffic.h"

#include <algorithm>

namespace tb {

uint32_t next_serial() {
    static uint32_t serial = 0x1000;
    return serial++;
}

std::vector<std::shared_ptr<Sent>> offer(Bench& bench, int port, int frames, const Traffic& traffic) {
    std::vector<std::shared_ptr<Sent>> out;
    Random& random = bench.random;
    for (int i = 0; i < frames; i++) {
        const Flow& flow = *traffic.flows[random() % traffic.flows.size()];
        int length = traffic.lengths.empty()
                         ? traffic.min_length + int(random() % uint64_t(traffic.max_length - traffic.min_length + 1))
                         : traffic.lengths[random() % traffic.lengths.size()];
        length = std::max(length, flow.min_length());
        int gap = traffic.min_gap + int(random() % uint64_t(traffic.max_gap - traffic.min_gap + 1));
        if (double(random() % 10000) < traffic.stall * 10000.0)
            gap += int(random() % uint64_t(traffic.stall_bytes));

        double pick = double(random() % 10000) / 10000.0;
        Bytes bytes;
        int error_byte = -1;
        std::string note;
        if ((pick -= traffic.fcs_error) < 0) {
            bytes = build_frame(flow, length, next_serial(), random);
            bytes[random() % bytes.size()] ^= uint8_t(1 << (random() % 8));
            note = "FCS error";
        } else if ((pick -= traffic.runt) < 0) {
            int runt = traffic.tiny_runts ? 1 + int(random() % 4) : 5 + int(random() % 59);
            bytes = raw_frame(runt, next_serial(), random);
            note = "runt";
        } else if ((pick -= traffic.giant) < 0) {
            bytes = build_frame(flow, max_frame + 1 + int(random() % 200), next_serial(), random);
            note = "giant";
        } else if ((pick -= traffic.rx_error) < 0) {
            bytes = build_frame(flow, length, next_serial(), random);
            error_byte = int(random() % bytes.size());
            note = "RX_ER";
        } else {
            bytes = build_frame(flow, length, next_serial(), random);
        }
        out.push_back(bench.send(port, bytes, gap, error_byte, note));
    }
    return out;
}

std::vector<const Flow*> Catalogue::all() const {
    std::vector<const Flow*> out;
    for (const auto* group : {&drop, &mirror, &quarantine, &truncate, &unknown})
        for (const Flow& flow : *group)
            out.push_back(&flow);
    return out;
}

std::vector<const Flow*> Catalogue::kept() const {
    std::vector<const Flow*> out;
    for (const auto* group : {&mirror, &quarantine, &truncate, &unknown})
        for (const Flow& flow : *group)
            out.push_back(&flow);
    return out;
}

}
