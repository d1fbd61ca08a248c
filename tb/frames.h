#pragma once

#include "flowhash.h"

#include <cstdint>
#include <random>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;
using Random = std::mt19937_64;

constexpr int min_frame = 64;
constexpr int max_frame = 1536;

enum class Layer { ethernet, ipv4, ipv6 };

struct Flow {
    uint8_t destination[6]{};
    uint8_t source[6]{};
    int tags = 0;  // 0, 1 or 2 VLAN tags
    uint16_t outer_tpid = 0x8100;
    uint16_t outer_tci = 0;
    uint16_t inner_tci = 0;
    uint16_t ethertype = 0x0800;
    Layer layer = Layer::ipv4;
    int protocol = 17;
    int ihl = 5;
    uint16_t fragment = 0;  // IPv4 flags and fragment offset
    uint8_t source_address[16]{};
    uint8_t destination_address[16]{};
    uint16_t source_port = 0;
    uint16_t destination_port = 0;

    int action = 0;  // installed action, 0 when the flow is left to the default
    flowhash::Hash hash;

    // header bytes before the payload, and the shortest frame that holds them
    int header_length() const;
    int min_length() const;
    flowhash::Key key() const;
};

Flow random_flow(Random& random);

// a frame of the flow, `length` bytes from destination MAC through FCS; the
// serial goes right after the headers so that every frame is distinct
Bytes build_frame(const Flow& flow, int length, uint32_t serial, Random& random);

// any byte content of `length` bytes with a correct FCS (runts, giants)
Bytes raw_frame(int length, uint32_t serial, Random& random);

uint32_t frame_fcs(const uint8_t* data, size_t length);
void append_fcs(Bytes& frame);
bool fcs_ok(const Bytes& frame);

std::string hex(const uint8_t* data, size_t length, size_t limit = 32);

}
