#include "frames.h"

#include <cstdio>
#include <algorithm>
#include <cstring>

namespace tb {

namespace {

void put16(Bytes& out, uint16_t value) {
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

bool ports_taken(const Flow& flow) {
    bool l4 = flow.protocol == 6 || flow.protocol == 17 || flow.protocol == 132;
    if (flow.layer == Layer::ipv4)
        return l4 && (flow.fragment & 0x1FFF) == 0;
    return flow.layer == Layer::ipv6 && l4;
}

int l4_header(const Flow& flow) {
    if (!ports_taken(flow))
        return 0;
    return flow.protocol == 6 ? 20 : flow.protocol == 132 ? 12 : 8;
}

}

int Flow::header_length() const {
    int length = 14 + 4 * tags;
    if (layer == Layer::ipv4)
        length += 4 * ihl;
    else if (layer == Layer::ipv6)
        length += 40;
    return length + l4_header(*this);
}

int Flow::min_length() const { return std::max(min_frame, header_length() + 8); }

// the key as the specification's key record lays it out, built from the
// fields rather than from the frame, to check the parser
flowhash::Key Flow::key() const {
    flowhash::Key key;
    std::memcpy(&key.bytes[0], destination, 6);
    std::memcpy(&key.bytes[6], source, 6);
    if (tags > 0) {
        key.bytes[12] = uint8_t((outer_tci >> 8) & 0x0F);
        key.bytes[13] = uint8_t(outer_tci);
    }
    key.bytes[14] = uint8_t(ethertype >> 8);
    key.bytes[15] = uint8_t(ethertype);
    if (layer == Layer::ipv4) {
        key.bytes[16] = uint8_t(protocol);
        std::memcpy(&key.bytes[30], source_address, 4);
        std::memcpy(&key.bytes[46], destination_address, 4);
    } else if (layer == Layer::ipv6) {
        key.bytes[16] = uint8_t(protocol);
        std::memcpy(&key.bytes[18], source_address, 16);
        std::memcpy(&key.bytes[34], destination_address, 16);
    }
    if (ports_taken(*this)) {
        key.bytes[50] = uint8_t(source_port >> 8);
        key.bytes[51] = uint8_t(source_port);
        key.bytes[52] = uint8_t(destination_port >> 8);
        key.bytes[53] = uint8_t(destination_port);
    }
    return key;
}

Flow random_flow(Random& random) {
    Flow flow;
    for (int i = 0; i < 6; i++) {
        flow.destination[i] = uint8_t(random());
        flow.source[i] = uint8_t(random());
    }
    flow.source[0] &= 0xFE;
    for (int i = 0; i < 16; i++) {
        flow.source_address[i] = uint8_t(random());
        flow.destination_address[i] = uint8_t(random());
    }
    flow.source_port = uint16_t(random());
    flow.destination_port = uint16_t(random());

    int shape = int(random() % 16);
    flow.tags = shape < 9 ? 0 : shape < 14 ? 1 : 2;
    flow.outer_tpid = flow.tags == 2 ? 0x88A8 : 0x8100;
    flow.outer_tci = uint16_t(random());
    flow.inner_tci = uint16_t(random());

    int layer = int(random() % 8);
    if (layer < 5) {
        flow.layer = Layer::ipv4;
        flow.ethertype = 0x0800;
        flow.ihl = random() % 4 == 0 ? 5 + int(random() % 3) : 5;
        static const int protocols[] = {6, 17, 17, 132, 1, 47};
        flow.protocol = protocols[random() % 6];
        flow.fragment = random() % 8 == 0 ? uint16_t(0x2000 | (1 + random() % 100)) : 0x4000;
    } else if (layer < 7) {
        flow.layer = Layer::ipv6;
        flow.ethertype = 0x86DD;
        static const int protocols[] = {6, 17, 132, 58, 0};
        flow.protocol = protocols[random() % 5];
    } else {
        flow.layer = Layer::ethernet;
        static const uint16_t types[] = {0x0806, 0x88B5, 0x88F7, 0x8847};
        flow.ethertype = types[random() % 4];
        flow.protocol = 0;
    }
    flow.hash = flowhash::hash_key(flow.key());
    return flow;
}

Bytes build_frame(const Flow& flow, int length, uint32_t serial, Random& random) {
    Bytes out;
    out.reserve(size_t(length));
    out.insert(out.end(), flow.destination, flow.destination + 6);
    out.insert(out.end(), flow.source, flow.source + 6);
    if (flow.tags > 0) {
        put16(out, flow.outer_tpid);
        put16(out, flow.outer_tci);
    }
    if (flow.tags > 1) {
        put16(out, 0x8100);
        put16(out, flow.inner_tci);
    }
    put16(out, flow.ethertype);

    int payload_end = length - 4;
    if (flow.layer == Layer::ipv4) {
        size_t start = out.size();
        out.push_back(uint8_t(0x40 | flow.ihl));
        out.push_back(0);
        put16(out, uint16_t(payload_end - int(start)));
        put16(out, uint16_t(serial));
        put16(out, flow.fragment);
        out.push_back(64);
        out.push_back(uint8_t(flow.protocol));
        put16(out, 0);
        out.insert(out.end(), flow.source_address, flow.source_address + 4);
        out.insert(out.end(), flow.destination_address, flow.destination_address + 4);
        for (int i = 5; i < flow.ihl; i++)
            put16(out, 0x0101), put16(out, 0x0101);
        uint32_t sum = 0;
        for (size_t i = start; i < out.size(); i += 2)
            sum += uint32_t(out[i] << 8 | out[i + 1]);
        while (sum >> 16)
            sum = (sum & 0xFFFF) + (sum >> 16);
        out[start + 10] = uint8_t(~sum >> 8);
        out[start + 11] = uint8_t(~sum);
    } else if (flow.layer == Layer::ipv6) {
        size_t start = out.size();
        put16(out, uint16_t(0x6000 | ((serial >> 16) & 0xF)));
        put16(out, uint16_t(serial));
        put16(out, uint16_t(payload_end - int(start) - 40));
        out.push_back(uint8_t(flow.protocol));
        out.push_back(64);
        out.insert(out.end(), flow.source_address, flow.source_address + 16);
        out.insert(out.end(), flow.destination_address, flow.destination_address + 16);
    }
    if (ports_taken(flow)) {
        put16(out, flow.source_port);
        put16(out, flow.destination_port);
        for (int i = 4; i < l4_header(flow); i++)
            out.push_back(0);
    }

    for (int i = 0; i < 4; i++)
        out.push_back(uint8_t(serial >> (24 - 8 * i)));
    while (int(out.size()) < payload_end)
        out.push_back(uint8_t(random()));
    out.resize(size_t(payload_end));
    append_fcs(out);
    return out;
}

Bytes raw_frame(int length, uint32_t serial, Random& random) {
    Bytes out;
    for (int i = 0; i < length - 4; i++)
        out.push_back(uint8_t(random()));
    for (int i = 0; i < 4 && i < length - 4; i++)
        out[size_t(i)] = uint8_t(serial >> (24 - 8 * i));
    if (length >= 4) {
        append_fcs(out);
    } else {
        out.clear();
        for (int i = 0; i < length; i++)
            out.push_back(uint8_t(random()));
    }
    return out;
}

uint32_t frame_fcs(const uint8_t* data, size_t length) { return flowhash::crc32(data, length); }

void append_fcs(Bytes& frame) {
    uint32_t fcs = frame_fcs(frame.data(), frame.size());
    for (int i = 0; i < 4; i++)
        frame.push_back(uint8_t(fcs >> (8 * i)));
}

bool fcs_ok(const Bytes& frame) {
    if (frame.size() < 5)
        return false;
    uint32_t fcs = frame_fcs(frame.data(), frame.size() - 4);
    for (int i = 0; i < 4; i++)
        if (frame[frame.size() - 4 + size_t(i)] != uint8_t(fcs >> (8 * i)))
            return false;
    return true;
}

std::string hex(const uint8_t* data, size_t length, size_t limit) {
    std::string text;
    char buffer[4];
    for (size_t i = 0; i < length && i < limit; i++) {
        std::snprintf(buffer, sizeof buffer, "%02x", data[i]);
        text += buffer;
    }
    if (length > limit)
        text += "...";
    return text;
}

}
